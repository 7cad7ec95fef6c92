# ============================================================================
#  eco.mk                          Change-order revision of the rse block
# ============================================================================

.PHONY: eco eco-compare eco-equiv-check eco-spares eco-measure eco-idle-power eco-slvt eco-utilization eco-bumps eco-clock eco-scan eco-signoff

# ----------------------------------------------------------------------------
#  Inputs and settings
# ----------------------------------------------------------------------------

ECO_BASE   := $(B)/layout/route_repair.odb
ECO_SDC    := constraints/rse_eco_func.sdc
ECO        := $(B)/eco
ECO_STAMPS := $(B)/stamps/eco

# Tool commands that only the change orders use
ECO_HOOKS := tools/eco_hooks.tcl

# The revision's stages have a thread count of their own, so that THREADS
# stays as the base stamps hold it.
ECO_THREADS ?= 4

# pins
PB_PIN_LAYER  := M5
PB_PIN_TRACKS := 4

# repair, on global routes and then on extracted wires. Sign-off places the
# mean clock arrival of the port budgets about 14 ps later than the layout
# tool does, so the routed repair keeps 15 ps of setup in hand.
ECO_SETUP_MARGIN        ?= 0
ECO_ROUTED_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN         ?= 10

# spares, in um: grid pitch, reach of a centre for free sites and the free
# length it needs, and the reach beyond which a register takes a group of its
# own. The last is 5 um inside the check's, because a group's cells spread
# a few um around its centre.
SPARE_PITCH          := 30
SPARE_CENTRE_REACH   := 10
SPARE_MIN_FREE       := 30
SPARE_REGISTER_REACH := 35
SPARE_TIE_LAYERS     := M2-M4

export PB_PIN_LAYER PB_PIN_TRACKS ECO_SETUP_MARGIN ECO_ROUTED_SETUP_MARGIN ECO_HOLD_MARGIN
export SPARE_PITCH SPARE_CENTRE_REACH SPARE_MIN_FREE SPARE_REGISTER_REACH SPARE_TIE_LAYERS ECO_HOOKS

ECO_DIRS := $(ECO_STAMPS) $(ECO)/logs $(ECO)/reports

$(ECO_DIRS):
	@mkdir -p $@

# ----------------------------------------------------------------------------
#  Layout stages
# ----------------------------------------------------------------------------

# $(call eco_stage,STAGE,SCRIPT,INPUT,SETTINGS,SOURCED)
# As layout_stage of the Makefile, on the revision's constraints and into
# its own folder.
define eco_stage
$(ECO_STAMPS)/$(1): $(3) FORCE | $(ECO_DIRS)
	$$(call stamp,$(3) $(2) $(5) eco/changes.tcl flow/corners.tcl flow/setup.tcl $(ECO_SDC) tools/tools.mk $(LAYOUT_HOOKS) $(ECO_HOOKS),$$(COMMON_SETTINGS) $$(FAST_LIB_FILES) $(ECO_THREADS) $(4))

$(ECO)/$(1).odb: $(ECO_STAMPS)/$(1)
	$$(call run_layout,$(2),$(ECO)/logs/$(1).log,THREADS=$(ECO_THREADS) IN_DB=$(3) SDC_FUNC=$(ECO_SDC) \
	  OUT_DB=$$@ OUT_DEF=$(ECO)/$(1).def REPORT_DIR=$(ECO)/reports)
endef

$(eval $(call eco_stage,pins,eco/pins.tcl,$(ECO_BASE),$(PB_PIN_LAYER) $(PB_PIN_TRACKS)))
$(eval $(call eco_stage,place,eco/place.tcl,$(ECO)/pins.odb,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
  $(SPARE_PITCH) $(SPARE_CENTRE_REACH) $(SPARE_MIN_FREE) $(SPARE_REGISTER_REACH) $(SPARE_TIE_LAYERS),eco/spares.tcl))
$(eval $(call eco_stage,route,eco/route.tcl,$(ECO)/place.odb,))
$(eval $(call eco_stage,repair,eco/repair.tcl,$(ECO)/route.odb,$(ECO_ROUTED_SETUP_MARGIN) $(ECO_HOLD_MARGIN)))
$(eval $(call eco_stage,fill,flow/fill.tcl,$(ECO)/repair.odb,$(FILL_CELLS)))
$(eval $(call eco_stage,final,flow/final.tcl,$(ECO)/fill.odb,$(FILL_CELLS)))

ECO_GDS := $(ECO)/$(DESIGN).gds

$(ECO_STAMPS)/gds: $(ECO)/final.odb FORCE | $(ECO_DIRS)
	$(call stamp,$(ECO)/final.def flow/gds_merge.py $(GDS_FILES) $(LEF_FILES),$(GDS_ALLOW_EMPTY))

$(ECO_GDS): $(ECO_STAMPS)/gds
	klayout -zz -rd def_file=$(ECO)/final.def -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd lef_files="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r flow/gds_merge.py > $(ECO)/logs/gds_merge.log 2>&1 || { tail -20 $(ECO)/logs/gds_merge.log; exit 1; }

$(ECO_STAMPS)/image_final: $(ECO)/final.odb FORCE | $(ECO_DIRS)
	$(call stamp,$(ECO)/final.def flow/image.tcl,)

$(ECO)/images/final.png: $(ECO_STAMPS)/image_final
	@mkdir -p $(@D)
	DEF=$(ECO)/final.def IMAGE=$@ $(PICTURE) flow/image.tcl > $(ECO)/logs/image_final.log 2>&1

eco: $(ECO_GDS) $(ECO)/images/final.png

# ----------------------------------------------------------------------------
#  Checks of the revision
# ----------------------------------------------------------------------------

ECO_CHANGE_LIMIT := 3

# Cells added and moved against the base, macros and frozen pins unchanged,
# and the playback pins on the west half of the south edge
eco-compare: $(ECO)/final.odb $(B)/layout/final.odb | $(ECO_DIRS)
	python3 scripts/compare_layouts.py $(B)/layout/final.def $(ECO)/final.def \
	  --moved-pins 'pb_*' --moved-to south:0-0.5 --limit-percent $(ECO_CHANGE_LIMIT) \
	  > $(ECO)/reports/compare.rpt; status=$$?; cat $(ECO)/reports/compare.rpt; exit $$status

# The revision's routed netlist against the frozen RTL
eco-equiv-check: $(ECO)/repair.odb
	tools/equiv.sh --top $(DESIGN) --netlist $(ECO)/repair.def --out $(ECO)/equiv \
	  --lib "$(LIB_FILES)" --lef "$(LEF_FILES)" --hints $(B)/synth/hints \
	  --threads $(EQUIV_THREADS) $(RTL_FILES)

# ----------------------------------------------------------------------------
#  Own measurements of the revision
# ----------------------------------------------------------------------------

ECO_ACTIVITY    := $(ECO)/activity
ECO_MEASURE_ENV := THREADS=$(MEASURE_THREADS) REPORT_DIR=$(ECO)/reports

eco-measure: eco-idle-power eco-slvt eco-utilization eco-bumps eco-spares

# Every register has a spare group within reach, and enough free spares
# around it for a fix of about 40 gates.
SPARE_CHECK_REACH := 40
SPARE_NEAR_REACH  := 80
SPARE_NEAR_CELLS  := 48

eco-spares: $(ECO)/final.odb | $(ECO_DIRS)
	$(call run_layout,scripts/check_spares.tcl,$(ECO)/logs/check_spares.log,$(ECO_MEASURE_ENV) \
	  IN_DB=$(ECO)/final.odb SPARE_REGISTER_REACH=$(SPARE_CHECK_REACH) \
	  SPARE_NEAR_REACH=$(SPARE_NEAR_REACH) SPARE_NEAR_CELLS=$(SPARE_NEAR_CELLS))
	@grep -h '^check_spares:' $(ECO)/logs/check_spares.log

# As check-idle-power, on the revision's netlist, wires and constraints
eco-idle-power: $(ECO)/final.odb | $(ECO_DIRS)
	GATE_NETLIST=$(ECO)/final.v ACTIVITY_DIR=$(ECO_ACTIVITY) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  WORKLOAD_WINDOW="$(WORKLOAD_WINDOW)" IDLE_WINDOW="$(IDLE_WINDOW)" scripts/idle_activity.sh
	$(call run_layout,scripts/idle_power.tcl,$(ECO)/logs/idle_power.log,$(ECO_MEASURE_ENV) \
	  IN_DB=$(ECO)/final.odb PARASITICS=$(ECO)/repair.spef SDC_FUNC=$(ECO_SDC) \
	  ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) POWER_LIB_FILES="$(LIB_FILES)" \
	  WORKLOAD_ACTIVITY=$(ECO_ACTIVITY)/workload.saif IDLE_ACTIVITY=$(ECO_ACTIVITY)/idle.saif \
	  IDLE_POWER_LIMIT=$(IDLE_POWER_LIMIT))
	@cat $(ECO)/reports/idle_power.rpt
	@grep -h '^idle_power:' $(ECO)/logs/idle_power.log

eco-slvt: $(ECO)/final.odb | $(ECO_DIRS)
	$(call run_layout,scripts/slvt_share.tcl,$(ECO)/logs/slvt_share.log,$(ECO_MEASURE_ENV) \
	  IN_DB=$(ECO)/final.odb SLVT_SHARE_LIMIT=$(SLVT_SHARE_LIMIT))
	@grep -h '^slvt_share:' $(ECO)/logs/slvt_share.log

eco-utilization: $(ECO)/final.odb | $(ECO_DIRS)
	$(call run_layout,scripts/utilization.tcl,$(ECO)/logs/utilization.log,$(ECO_MEASURE_ENV) IN_DB=$(ECO)/final.odb)
	@grep -h '^utilization:' $(ECO)/logs/utilization.log

# The revision's sign-off configuration must feed its grid at bump points
# that lie on the revision's straps.
eco-bumps: $(ECO)/final.odb
	python3 scripts/bump_sources.py $(ECO)/final.def --check $(ECO_SIGNOFF_CONFIG)

# As check-scan, on the revision's netlist. The revision adds no flop and
# keeps the base's chains, so the base's chain record stands.
eco-scan: $(ECO)/final.odb | $(ECO_DIRS)
	SCAN_DIR=$(ECO)/scan scripts/scan_shift.sh --netlist $(ECO)/final.v \
	  --record $(B)/reports/scan_chains.rpt

# As check-clock. The revision keeps the base's tree, so this shows what the
# rerouted neighbours of the tree's wires did to its arrivals. It is a step
# of its own, since it fails while the base's insertion misses.
eco-clock: $(ECO)/final.odb | $(ECO_DIRS)
	@failed=""; for corner in $(CLOCK_CORNERS); do \
	  ( $(call run_layout,scripts/clock_report.tcl,$(ECO)/logs/clock_report_$$corner.log,$(ECO_MEASURE_ENV) \
	    IN_DB=$(ECO)/final.odb SDC_FUNC=$(ECO_SDC) CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(ECO)/repair.spef) ) \
	    || failed="$$failed $$corner"; \
	  grep -h '^clock_report:' $(ECO)/logs/clock_report_$$corner.log; \
	done; test -z "$$failed"

# ----------------------------------------------------------------------------
#  Sign-off of the revision
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml

# Reads the base's final DEF as the start of its frozen checks.
eco-signoff: $(ECO_GDS) $(GDS)
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(B)/signoff/$(DESIGN)_eco $(SIGNOFF_ARGS)
