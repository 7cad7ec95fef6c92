# ============================================================================
#  checks.mk                       Landing checks and sign-off runs
# ============================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PLACED_DEF     := $(B)/layout/detail_place.def

SIGNOFF_ARGS ?=

.PHONY: signoff ci tools-check function-check early-check floorplan-check route-check equiv-check reset-check reset-check-gates model

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------

# Every result from the sources to GDS, then the sign-off command and the
# project's own measurements. SIGNOFF_ARGS passes options such as --record.
signoff: $(GDS)
	BUILD=$(B) scripts/signoff.sh $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
#  Landing
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

tools-check:
	@for tool in $(TOOL_VERSIONS) signoff openroad; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
#  Function
# ----------------------------------------------------------------------------

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(B)/signoff/function

reset-check:
	RESET_X_DIR=$(B)/reset_x scripts/reset_x.sh

# The routed netlist by default. RESET_NETLIST takes another revision.
RESET_NETLIST ?= $(FINAL_NETLIST)

reset-check-gates:
	RESET_X_DIR=$(B)/reset_x_gates scripts/reset_x_gates.sh --netlist $(RESET_NETLIST)

model:
	MURPHI_BUILD=$(abspath $(B))/murphi model/murphi/run.sh

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------

early-check: $(B)/layout/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(B)/signoff/early

floorplan-check: check-floorplan

route-check: $(B)/layout/route_repair.odb
	$(call run_layout,scripts/route_check.tcl,$(B)/logs/route_check.log,IN_DB=$< \
	  SPEF=$(B)/layout/route_repair.spef DRC_REPORT=$(B)/reports/route_repair_drc.rpt \
	  PENDING=signoff/pending)
	@grep -E "^(ok|FAIL) " $(B)/logs/route_check.log

# ----------------------------------------------------------------------------
#  Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS ?= 4

equiv-check: $(B)/layout/route_repair.odb
	tools/equiv.sh --top $(DESIGN) --netlist $(B)/layout/route_repair.def --out $(B)/equiv \
	  --lib "$(LIB_FILES)" --lef "$(LEF_FILES)" --hints $(B)/synth/hints \
	  --threads $(EQUIV_THREADS) $(RTL_FILES)
