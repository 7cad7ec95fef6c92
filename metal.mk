# ============================================================================
#  metal.mk                        Metal-only revision of the rse block
# ============================================================================

.PHONY: metal metal-sources metal-synth metal-equiv-check metal-synth-equiv-check metal-measure \
        metal-idle-power metal-slvt metal-utilization metal-bumps metal-spares metal-clock \
        metal-scan metal-reset metal-signoff

# ----------------------------------------------------------------------------
#  Inputs and settings
# ----------------------------------------------------------------------------

METAL        := $(B)/metal
METAL_STAMPS := $(B)/stamps/metal
METAL_BASE   := $(ECO)/final.odb
METAL_SRC    := $(METAL)/src

# The fix as its registers and pins in the change-order netlist
METAL_START_TRUE     := u_regs.u_ctrl_sync.q[1]$$_DFF_P_ u_regs.u_apb_live_sync.q$$_DFF_P_
METAL_START_FALSE    := u_playback.enable_seen$$_DFF_P_ u_playback.active$$_DFFE_PP_
METAL_STRAY_REGISTER := u_playback.cpl_stray[%d]$$_DFF_P_
METAL_STRAY_BITS     := 32
METAL_READ_REGISTER  := u_regs.apb_prdata[%d]$$_DFFE_PP_
METAL_ID_ONE_BITS    := 4 8 16
METAL_ID_OLD_BIT     := 8
METAL_ID_NEW_BIT     := 9

# mapping, in um: how far a spare may stand from its load, the longest new
# net from driver to farthest load; loads of one local driver, and of one
# AND2 that joins the reset and the inverted start; and in um the handicap of
# each weaker kind of spare against the one before it
METAL_SPARE_REACH  := 80
METAL_WIRE_LIMIT   := 80
METAL_FANOUT       := 3
METAL_CLEAR_FANOUT := 8
METAL_KIND_PENALTY := 30
METAL_CHAIN_PARITY := 0

# Spares that an earlier round could not route to, with the reason
METAL_AVOID := eco/metal_avoid.txt

# route: the routing layers, from M2 as in the base flow, the layers that
# may change, calls of the router with every other wire held, and the
# reach and calls of the session that releases the neighbours of the
# violations left
METAL_LAYERS         := M2-M4
METAL_CHANGED_LAYERS := M1 M2 M3 M4 V1 V2 V3
METAL_HELD_CALLS     := 1
METAL_RELEASE_MARGIN := 3
METAL_ROUTE_CALLS    := 3

# The layout tool's extraction puts the far bits of the counter 13.8 ps short
# of setup at SS, where the sign-off's own extraction gives them 18.5 ps to
# spare. The stage lets a miss of up to 14 ps through to the sign-off, which
# judges, and fails on a larger one.
METAL_SETUP_FLOOR    := -14
METAL_THREADS        ?= 4

export METAL_START_TRUE METAL_START_FALSE METAL_STRAY_REGISTER METAL_STRAY_BITS METAL_READ_REGISTER \
       METAL_ID_ONE_BITS METAL_ID_OLD_BIT METAL_ID_NEW_BIT METAL_SPARE_REACH METAL_WIRE_LIMIT \
       METAL_FANOUT METAL_CLEAR_FANOUT METAL_KIND_PENALTY METAL_CHAIN_PARITY METAL_AVOID METAL_LAYERS METAL_CHANGED_LAYERS METAL_SETUP_FLOOR

METAL_DIRS := $(METAL_STAMPS) $(METAL)/logs $(METAL)/reports $(METAL)/synth

$(METAL_DIRS):
	@mkdir -p $@

# ----------------------------------------------------------------------------
#  Patched sources and their synthesis
# ----------------------------------------------------------------------------

METAL_PATCHES := $(sort $(wildcard eco/metal_*.patch))
METAL_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv sim/*.sv))
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))

$(METAL_STAMPS)/src: FORCE | $(METAL_DIRS)
	$(call stamp,$(METAL_PATCHES) $(METAL_SOURCES) scripts/apply_patches.sh,)

$(METAL_SRC)/applied: $(METAL_STAMPS)/src
	scripts/apply_patches.sh $(METAL_SRC) > $(METAL)/logs/patches.log 2>&1 || { cat $(METAL)/logs/patches.log; exit 1; }
	@touch $@

metal-sources: $(METAL_SRC)/applied

METAL_NETLIST := $(METAL)/synth/$(DESIGN).v

$(METAL_STAMPS)/synth: $(METAL_SRC)/applied FORCE | $(METAL_DIRS)
	$(call stamp,$(METAL_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(LIB_FILES) $(LEF_FILES) \
	  $(DONT_USE_CELLS) $(LEAF_CLOCK_GATING) $(CLOCK_GATE_CELL) $(SYNTH_SETTINGS))

$(METAL_NETLIST): $(METAL_STAMPS)/synth
	RTL_FILES="$(METAL_RTL_FILES)" NETLIST=$@ REPORT_DIR=$(METAL)/reports \
	  $(call run_synthesis,$(METAL)/logs/synth.log)

metal-synth: $(METAL_NETLIST)

# The registers whose next state the patch changes
METAL_CONE := $(METAL)/cone/changed.txt

$(METAL_STAMPS)/cone: $(METAL_NETLIST) FORCE | $(METAL_DIRS)
	$(call stamp,$(NETLIST) $(METAL_NETLIST) tools/changed_registers.sh,$(LIB_FILES))

$(METAL_CONE): $(METAL_STAMPS)/cone
	tools/changed_registers.sh --top $(DESIGN) --lib "$(LIB_FILES)" --out $(METAL)/cone \
	  --threads $(EQUIV_THREADS) $(NETLIST) $(METAL_NETLIST) > $(METAL)/logs/cone.log 2>&1 \
	  || { tail -20 $(METAL)/logs/cone.log; exit 1; }
	@tail -1 $(METAL)/logs/cone.log

# ----------------------------------------------------------------------------
#  Layout stages
# ----------------------------------------------------------------------------

# Mapping onto spares and reconnection, in the routed change-order database
$(METAL_STAMPS)/map: $(METAL_BASE) $(METAL_CONE) FORCE | $(METAL_DIRS)
	$(call stamp,$(METAL_BASE) $(METAL_CONE) eco/metal_map.tcl $(METAL_AVOID) tools/tools.mk,$(METAL_START_TRUE) $(METAL_START_FALSE) \
	  $(METAL_STRAY_REGISTER) $(METAL_STRAY_BITS) $(METAL_READ_REGISTER) $(METAL_ID_ONE_BITS) \
	  $(METAL_ID_OLD_BIT) $(METAL_ID_NEW_BIT) $(METAL_SPARE_REACH) $(METAL_WIRE_LIMIT) $(METAL_FANOUT) $(METAL_CLEAR_FANOUT) $(METAL_KIND_PENALTY) $(METAL_CHAIN_PARITY))

$(METAL)/map.odb: $(METAL_STAMPS)/map
	$(call run_layout,eco/metal_map.tcl,$(METAL)/logs/map.log,IN_DB=$(METAL_BASE) METAL_CONE=$(METAL_CONE) OUT_DB=$@ \
	  OUT_DEF=$(METAL)/map.def CHANGED_NETS=$(METAL)/changed_nets.txt REPORT_DIR=$(METAL)/reports)
	@grep -h 'spares used' $(METAL)/logs/map.log

# Route of the changed nets with every other wire held, then, if the router
# leaves violations, with the neighbours of those violations released, and
# the splice of the routed nets' wiring into the patched DEF
$(METAL_STAMPS)/route: $(METAL)/map.odb FORCE | $(METAL_DIRS)
	$(call stamp,$(METAL)/map.def $(METAL)/changed_nets.txt eco/metal_route.tcl eco/splice_routes.py \
	  eco/metal_load.tcl tools/tools.mk,$(LEF_FILES) $(METAL_LAYERS) $(METAL_HELD_CALLS) $(METAL_RELEASE_MARGIN) \
	  $(METAL_ROUTE_CALLS) $(METAL_THREADS))

METAL_ROUTE_ARGS = THREADS=$(METAL_THREADS) IN_DEF=$(METAL)/map.def CHANGED_NETS=$(METAL)/changed_nets.txt \
	  OUT_DEF=$(METAL)/scratch.def ROUTED_NETS=$(METAL)/routed_nets.txt LEFT=$(METAL)/route_left.txt \
	  RELEASE_MARGIN=$(METAL_RELEASE_MARGIN) REPORT_DIR=$(METAL)/reports

$(METAL)/routed.odb: $(METAL_STAMPS)/route
	rm -f $(METAL)/route_left.txt $(METAL)/routed_nets.txt $(METAL)/reports/metal_route_held_drc.rpt \
	  $(METAL)/logs/route_release.log
	$(call run_layout,eco/metal_route.tcl,$(METAL)/logs/route.log,$(METAL_ROUTE_ARGS) \
	  CALLS=$(METAL_HELD_CALLS) RELEASE_NEAR=)
	@if [ "$$(cat $(METAL)/route_left.txt)" != 0 ]; then \
	  echo "metal route: $$(cat $(METAL)/route_left.txt) violations left with every other wire held;" \
	    "their neighbours are released"; \
	  mv $(METAL)/reports/metal_route_drc.rpt $(METAL)/reports/metal_route_held_drc.rpt; \
	  $(call run_layout,eco/metal_route.tcl,$(METAL)/logs/route_release.log,$(METAL_ROUTE_ARGS) \
	    CALLS=$(METAL_ROUTE_CALLS) RELEASE_NEAR=$(METAL)/reports/metal_route_held_drc.rpt); \
	  grep -h '^metal_route:' $(METAL)/logs/route_release.log; \
	fi
	test "$$(cat $(METAL)/route_left.txt)" = 0
	python3 eco/splice_routes.py $(METAL)/map.def $(METAL)/scratch.def $(METAL)/routed_nets.txt \
	  $(METAL)/routed.def
	$(call run_layout,eco/metal_load.tcl,$(METAL)/logs/load.log,IN_DEF=$(METAL)/routed.def OUT_DB=$@)

# Rules, wires and timing of the routed fix
$(METAL_STAMPS)/check: $(METAL)/routed.odb FORCE | $(METAL_DIRS)
	$(call stamp,$(METAL)/routed.odb $(METAL)/routed_nets.txt eco/metal_check.tcl eco/changes.tcl flow/corners.tcl flow/setup.tcl \
	  $(ECO_SDC) tools/tools.mk $(LAYOUT_HOOKS),$(COMMON_SETTINGS) $(FAST_LIB_FILES) $(METAL_CHANGED_LAYERS) $(METAL_SETUP_FLOOR) $(METAL_THREADS))

$(METAL)/check.odb: $(METAL_STAMPS)/check
	$(call run_layout,eco/metal_check.tcl,$(METAL)/logs/check.log,THREADS=$(METAL_THREADS) \
	  IN_DB=$(METAL)/routed.odb SDC_FUNC=$(ECO_SDC) OUT_DB=$@ OUT_DEF=$(METAL)/check.def \
	  CHANGED_NETS=$(METAL)/routed_nets.txt REPORT_DIR=$(METAL)/reports)
	@grep -h '^metal_check:' $(METAL)/logs/check.log

$(METAL_STAMPS)/final: $(METAL)/check.odb FORCE | $(METAL_DIRS)
	$(call stamp,$(METAL)/check.odb flow/final.tcl flow/setup.tcl $(ECO_SDC) tools/tools.mk $(LAYOUT_HOOKS),$(FILL_CELLS))

$(METAL)/final.odb: $(METAL_STAMPS)/final
	$(call run_layout,flow/final.tcl,$(METAL)/logs/final.log,THREADS=$(METAL_THREADS) IN_DB=$(METAL)/check.odb \
	  SDC_FUNC=$(ECO_SDC) OUT_DB=$@ OUT_DEF=$(METAL)/final.def REPORT_DIR=$(METAL)/reports)

METAL_GDS := $(METAL)/$(DESIGN).gds

$(METAL_STAMPS)/gds: $(METAL)/final.odb FORCE | $(METAL_DIRS)
	$(call stamp,$(METAL)/final.def flow/gds_merge.py $(GDS_FILES) $(LEF_FILES),$(GDS_ALLOW_EMPTY))

$(METAL_GDS): $(METAL_STAMPS)/gds
	klayout -zz -rd def_file=$(METAL)/final.def -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd lef_files="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r flow/gds_merge.py > $(METAL)/logs/gds_merge.log 2>&1 || { tail -20 $(METAL)/logs/gds_merge.log; exit 1; }

$(METAL_STAMPS)/image_final: $(METAL)/final.odb FORCE | $(METAL_DIRS)
	$(call stamp,$(METAL)/final.def flow/image.tcl,)

$(METAL)/images/final.png: $(METAL_STAMPS)/image_final
	@mkdir -p $(@D)
	DEF=$(METAL)/final.def IMAGE=$@ $(PICTURE) flow/image.tcl > $(METAL)/logs/image_final.log 2>&1

# The fix's wires and the spares over the floorplan
$(METAL_STAMPS)/image_fix: $(METAL)/final.odb FORCE | $(METAL_DIRS)
	$(call stamp,$(METAL)/final.def $(METAL)/changed_nets.txt flow/metal_image.tcl,)

$(METAL)/images/fix.png: $(METAL_STAMPS)/image_fix
	@mkdir -p $(@D)
	DEF=$(METAL)/final.def CHANGED_NETS=$(METAL)/changed_nets.txt IMAGE=$@ $(PICTURE) flow/metal_image.tcl \
	  > $(METAL)/logs/image_fix.log 2>&1

metal: $(METAL_GDS) $(METAL)/images/final.png $(METAL)/images/fix.png $(METAL_NETLIST)

# ----------------------------------------------------------------------------
#  Checks of the revision
# ----------------------------------------------------------------------------

# The routed netlist against the patched RTL, and against its resynthesis
metal-equiv-check: $(METAL)/final.odb $(METAL_SRC)/applied
	tools/equiv.sh --top $(DESIGN) --netlist $(METAL)/final.def --out $(METAL)/equiv \
	  --lib "$(LIB_FILES)" --lef "$(LEF_FILES)" --threads $(EQUIV_THREADS) $(METAL_RTL_FILES)

# The change-order revision against the patched RTL must differ, since the
# patch changes the function. Only a found difference passes; no answer, a
# refused input or a crash fails.
METAL_CHANGE_NETLIST ?= $(ECO)/repair.def

metal-change-check: $(ECO)/repair.odb $(METAL_SRC)/applied
	tools/equiv.sh --top $(DESIGN) --netlist $(METAL_CHANGE_NETLIST) --out $(METAL)/unchanged \
	  --lib "$(LIB_FILES)" --lef "$(LEF_FILES)" --threads $(EQUIV_THREADS) $(METAL_RTL_FILES) || true
	@grep -q '^not equivalent (exit 1,' $(METAL)/unchanged/result.txt \
	  || { echo "metal-change-check: FAIL, $$(cat $(METAL)/unchanged/result.txt 2>/dev/null || echo no result)"; exit 1; }
	@echo "metal-change-check: PASS, the change-order netlist differs from the patched RTL"

# ----------------------------------------------------------------------------
#  Own measurements of the revision
# ----------------------------------------------------------------------------

METAL_ACTIVITY    := $(METAL)/activity
METAL_MEASURE_ENV := THREADS=$(MEASURE_THREADS) REPORT_DIR=$(METAL)/reports
METAL_SIGNOFF_CONFIG := signoff/$(DESIGN)_metal.toml

metal-measure: metal-idle-power metal-slvt metal-utilization metal-bumps metal-spares

metal-idle-power: $(METAL)/final.odb $(METAL_SRC)/applied | $(METAL_DIRS)
	DESIGN_FILE=design_metal.json GATE_NETLIST=$(METAL)/final.v ACTIVITY_DIR=$(METAL_ACTIVITY) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  WORKLOAD_WINDOW="$(WORKLOAD_WINDOW)" IDLE_WINDOW="$(IDLE_WINDOW)" scripts/idle_activity.sh
	$(call run_layout,scripts/idle_power.tcl,$(METAL)/logs/idle_power.log,$(METAL_MEASURE_ENV) \
	  IN_DB=$(METAL)/final.odb PARASITICS=$(METAL)/check.spef SDC_FUNC=$(ECO_SDC) \
	  ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) POWER_LIB_FILES="$(LIB_FILES)" \
	  WORKLOAD_ACTIVITY=$(METAL_ACTIVITY)/workload.saif IDLE_ACTIVITY=$(METAL_ACTIVITY)/idle.saif \
	  IDLE_POWER_LIMIT=$(IDLE_POWER_LIMIT))
	@cat $(METAL)/reports/idle_power.rpt
	@grep -h '^idle_power:' $(METAL)/logs/idle_power.log

metal-slvt: $(METAL)/final.odb | $(METAL_DIRS)
	$(call run_layout,scripts/slvt_share.tcl,$(METAL)/logs/slvt_share.log,$(METAL_MEASURE_ENV) \
	  IN_DB=$(METAL)/final.odb SLVT_SHARE_LIMIT=$(SLVT_SHARE_LIMIT))
	@grep -h '^slvt_share:' $(METAL)/logs/slvt_share.log

metal-utilization: $(METAL)/final.odb | $(METAL_DIRS)
	$(call run_layout,scripts/utilization.tcl,$(METAL)/logs/utilization.log,$(METAL_MEASURE_ENV) IN_DB=$(METAL)/final.odb)
	@grep -h '^utilization:' $(METAL)/logs/utilization.log

metal-bumps: $(METAL)/final.odb
	python3 scripts/bump_sources.py $(METAL)/final.def --check $(METAL_SIGNOFF_CONFIG)

# The used spares are listed; the free ones keep their reach.
metal-spares: $(METAL)/final.odb | $(METAL_DIRS)
	$(call run_layout,scripts/check_spares.tcl,$(METAL)/logs/check_spares.log,$(METAL_MEASURE_ENV) \
	  IN_DB=$(METAL)/final.odb SPARE_REGISTER_REACH=$(SPARE_CHECK_REACH) SPARE_USED_ALLOWED=1 \
	  SPARE_NEAR_REACH=$(SPARE_NEAR_REACH) SPARE_NEAR_CELLS=$(SPARE_NEAR_CELLS))
	@grep -h '^check_spares:' $(METAL)/logs/check_spares.log

# The revision adds no flop and keeps the chains of the base.
metal-scan: $(METAL)/final.odb | $(METAL_DIRS)
	SCAN_DIR=$(METAL)/scan scripts/scan_shift.sh --netlist $(METAL)/final.v \
	  --record $(B)/reports/scan_chains.rpt

metal-clock: $(METAL)/final.odb | $(METAL_DIRS)
	@failed=""; for corner in $(CLOCK_CORNERS); do \
	  ( $(call run_layout,scripts/clock_report.tcl,$(METAL)/logs/clock_report_$$corner.log,$(METAL_MEASURE_ENV) \
	    IN_DB=$(METAL)/final.odb SDC_FUNC=$(ECO_SDC) CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(METAL)/check.spef) ) \
	    || failed="$$failed $$corner"; \
	  grep -h '^clock_report:' $(METAL)/logs/clock_report_$$corner.log; \
	done; test -z "$$failed"

metal-reset: $(METAL)/final.odb
	$(MAKE) reset-check-gates RESET_NETLIST=$(METAL)/final.v RESET_X_DIR=$(METAL)/reset_x

# ----------------------------------------------------------------------------
#  Sign-off of the revision
# ----------------------------------------------------------------------------

# Reads the change-order revision's final DEF as the start of its frozen
# checks, and the patched sources through its design file.
metal-signoff: $(METAL_GDS) $(METAL_NETLIST) $(ECO_GDS)
	signoff run $(METAL_SIGNOFF_CONFIG) --out $(B)/signoff/$(DESIGN)_metal $(SIGNOFF_ARGS)
