# ============================================================================
#  checks.mk                       Landing checks and sign-off runs
# ============================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PLACED_DEF     := $(B)/layout/detail_place.def

.PHONY: ci tools-check function-check early-check floorplan-check equiv-check reset-check model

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out $(B)/signoff/function

reset-check:
	RESET_X_DIR=$(B)/reset_x scripts/reset_x.sh

model:
	MURPHI_BUILD=$(abspath $(B))/murphi model/murphi/run.sh

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------

early-check: $(B)/layout/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(B)/signoff/early

floorplan-check: check-floorplan

# ----------------------------------------------------------------------------
#  Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS ?= 4

equiv-check: $(B)/layout/detail_place.odb
	tools/equiv.sh --top $(DESIGN) --netlist $(B)/layout/detail_place.def --out $(B)/equiv \
	  --lib "$(LIB_FILES)" --lef "$(LEF_FILES)" --hints $(B)/synth/hints \
	  --threads $(EQUIV_THREADS) $(RTL_FILES)
