# ============================================================================
#  Makefile                        Synthesis and layout of the rse block
# ============================================================================

DESIGN  := rse
BUILD   ?= build
THREADS ?= 8
B       := $(BUILD)

.DEFAULT_GOAL := place
.PHONY: synth floorplan place groute cts route gds check-floorplan clean FORCE

include tools/tools.mk

# ----------------------------------------------------------------------------
#  Platform
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VTS          := LVT RVT SLVT

ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib

# The SRAM's view comes last, since the first library sets the units.
LIB_FILES := $(foreach vt,$(VTS),$(call ss_libs,$(vt))) $(LIB_DIR)/fakeram7_64x256.lib
ff_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib

# The SRAM has a typical view only, which serves both corners.
FAST_LIB_FILES := $(foreach vt,$(VTS),$(call ff_libs,$(vt))) $(LIB_DIR)/fakeram7_64x256.lib
GDS_FILES      := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt

export FAST_LIB_FILES

LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
             $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(LEF_DIR)/fakeram7_64x256.lef

# Cells without a scan twin stay out, and so do the scan flops themselves until
# they replace the plain ones after the floorplan. The small xp and x1p cells
# are the platform's own exclusions, which ease routing.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
                  DHLx* DLLx* SDF* ICG*

export FLOW_HOME DESIGN THREADS PLATFORM_DIR LIB_FILES LEF_FILES DONT_USE_CELLS

# ----------------------------------------------------------------------------
#  Sources and constraints
# ----------------------------------------------------------------------------

RTL_FILES  := $(sort $(wildcard rtl/*.sv))
SDC_FUNC   := constraints/rse_func.sdc
SDC_SHIFT  := constraints/rse_shift.sdc

export RTL_FILES SDC_FUNC

# ----------------------------------------------------------------------------
#  Settings by stage
# ----------------------------------------------------------------------------

# synthesis, with one level of leaf gates below the branch gates
LEAF_CLOCK_GATING ?= 1
CLOCK_GATE_CELL   := ICGx1_ASAP7_75t_SL

# floorplan; the macro rows stand 4.32 um apart, so that wires across the
# columns have M2 and M4 beside M6, which alone crosses a macro
CORE_UTILIZATION  ?= 63
CORE_ASPECT       ?= 1.4

# Core outline fixed at RTL freeze: 63% of the frozen netlist's cell and
# macro area at 1.4:1, on the site and row grid. Set both empty to size the
# core from the netlist again.
CORE_WIDTH        ?= 242.244
CORE_HEIGHT       ?= 339.12
WEST_STRIP        := 15
CHANNEL_WIDTH     := 27
EAST_STRIP        := 33
BACK_GAP          := 6
NORTH_BAND_SHARE  := 0.2
ARRAY_ROW_GAP     ?= 4.32
MACRO_HALO        := 1.0
MIN_ROUTING_LAYER := M2
MIN_CLOCK_LAYER   := M5
MAX_ROUTING_LAYER := M7

# placement
PLACE_DENSITY     := 0.60
SCAN_CHAINS       := 16
SCAN_MODE_GATE    := AND2x2_ASAP7_75t_R
SETUP_MARGIN      := 10

# global route; the detailed router fills the gcells to their full track
# count, so no capacity is held back
GROUTE_ADJUSTMENT := 0
GROUTE_SKIP_FANOUT := 1000

# clock tree
CLOCK_MAX_SKEW        ?= 40
CLOCK_MAX_SLEW        ?= 40
CLOCK_INSERTION_LIMIT := 380
SRAM_CLOCK_LEAD       ?= 40
HOLD_MARGIN           ?= 10
BRANCH_LATENCY_TOLERANCE ?= 10
BRANCH_DELAY_BUFFER   ?= BUFx4f_ASAP7_75t_SL

# fixed trunk with one tap a region, a trial that stays off
CLOCK_TRUNK           ?= 0
CLOCK_TRUNK_BUFFER    ?= BUFx24_ASAP7_75t_SL
CLOCK_TAP_BUFFER      ?= BUFx24_ASAP7_75t_SL
CLOCK_TAP_COLUMNS     ?= 4
CLOCK_TAP_ROWS        ?= 4
CLOCK_GATE_SPAN       ?= 24

# clock tree of the project's own (flow/clock_own.tcl); 0 has the tree
# builder build it, as in release 1.0. Cells, fanouts and spans by level:
# leaf buffers over ungated registers, clusters over leaf gates and leaf
# buffers, taps over clusters, trunk nodes over taps (CLOCK_TRUNK_BUFFER);
# a far child gets a driver of its own, a long wire repeaters, and an early
# tap delay pads of about CLOCK_PAD_DELAY each at SS
CLOCK_OWN_TREE        ?= 1
CLOCK_LEAF_BUFFER     ?= BUFx12f_ASAP7_75t_SL
CLOCK_LEAF_FANOUT     ?= 16
CLOCK_LEAF_SPAN       ?= 15
CLOCK_SMALL_GATE_LOADS ?= 2
CLOCK_CLUSTER_BUFFER  ?= BUFx24_ASAP7_75t_SL
CLOCK_CLUSTER_FANOUT  ?= 16
CLOCK_CLUSTER_SPAN    ?= 26
CLOCK_TAP_FANOUT      ?= 16
CLOCK_TAP_SPAN        ?= 40
CLOCK_NODE_FANOUT     ?= 6
CLOCK_NODE_PULL       ?= 0.5
CLOCK_SPLIT_LENGTH    ?= 60
CLOCK_REPEAT_LENGTH   ?= 110
CLOCK_PAD_BUFFER      ?= BUFx4f_ASAP7_75t_SL
CLOCK_PAD_DELAY       ?= 17
CLOCK_PAD_TOLERANCE   ?= 20
CLOCK_SEARCH_ROWS     ?= 100
CLOCK_MACRO_CLEARANCE ?= 6
CLOCK_CELL_GAP        ?= 1
CLOCK_SINK_SLEW_AIM   ?= 60
CLOCK_INNER_SLEW_AIM  ?= 80

# routing and finish; the fakeram view has no layout, only its LEF abstract
GROUTE_OVERFLOW_LIMIT ?= 0
ROUTED_HOLD_MARGIN    ?= 10
FILL_CELLS            := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_ALLOW_EMPTY       := fakeram7_.*

export CLOCK_MAX_SKEW CLOCK_MAX_SLEW CLOCK_INSERTION_LIMIT SRAM_CLOCK_LEAD HOLD_MARGIN
export BRANCH_LATENCY_TOLERANCE BRANCH_DELAY_BUFFER CLOCK_TRUNK CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFER CLOCK_TAP_COLUMNS CLOCK_TAP_ROWS CLOCK_GATE_SPAN
export CLOCK_OWN_TREE CLOCK_LEAF_BUFFER CLOCK_CLUSTER_BUFFER CLOCK_LEAF_FANOUT CLOCK_LEAF_SPAN CLOCK_CLUSTER_FANOUT CLOCK_CLUSTER_SPAN
export CLOCK_SINK_SLEW_AIM CLOCK_INNER_SLEW_AIM CLOCK_MACRO_CLEARANCE CLOCK_CELL_GAP CLOCK_SPLIT_LENGTH CLOCK_NODE_FANOUT CLOCK_PAD_BUFFER CLOCK_PAD_DELAY CLOCK_PAD_TOLERANCE CLOCK_NODE_PULL CLOCK_REPEAT_LENGTH CLOCK_SMALL_GATE_LOADS CLOCK_TAP_FANOUT CLOCK_TAP_SPAN CLOCK_SEARCH_ROWS
export GROUTE_OVERFLOW_LIMIT ROUTED_HOLD_MARGIN FILL_CELLS

CLOCK_SETTINGS := $(CLOCK_MAX_SKEW) $(CLOCK_MAX_SLEW) $(SRAM_CLOCK_LEAD) $(HOLD_MARGIN) $(SETUP_MARGIN) \
                  $(BRANCH_LATENCY_TOLERANCE) $(BRANCH_DELAY_BUFFER) $(CLOCK_TRUNK) $(CLOCK_TRUNK_BUFFER) $(CLOCK_TAP_BUFFER) $(CLOCK_TAP_COLUMNS) $(CLOCK_TAP_ROWS) $(CLOCK_GATE_SPAN) \
                  $(CLOCK_OWN_TREE) $(CLOCK_LEAF_BUFFER) $(CLOCK_CLUSTER_BUFFER) $(CLOCK_LEAF_FANOUT) $(CLOCK_LEAF_SPAN) \
                  $(CLOCK_CLUSTER_FANOUT) $(CLOCK_CLUSTER_SPAN) $(CLOCK_TAP_FANOUT) $(CLOCK_TAP_SPAN) \
                  $(CLOCK_SEARCH_ROWS) $(CLOCK_SMALL_GATE_LOADS) $(CLOCK_NODE_PULL) $(CLOCK_REPEAT_LENGTH) $(CLOCK_SPLIT_LENGTH) $(CLOCK_NODE_FANOUT) $(CLOCK_PAD_BUFFER) $(CLOCK_PAD_DELAY) $(CLOCK_PAD_TOLERANCE) $(CLOCK_MACRO_CLEARANCE) $(CLOCK_CELL_GAP) \
                  $(CLOCK_SINK_SLEW_AIM) $(CLOCK_INNER_SLEW_AIM)
ROUTE_SETTINGS  = $(GROUTE_SETTINGS) $(GROUTE_OVERFLOW_LIMIT) $(HOLD_MARGIN)

export LEAF_CLOCK_GATING CLOCK_GATE_CELL
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT WEST_STRIP CHANNEL_WIDTH EAST_STRIP BACK_GAP NORTH_BAND_SHARE ARRAY_ROW_GAP MACRO_HALO
export MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY SCAN_CHAINS SCAN_MODE_GATE SETUP_MARGIN GROUTE_ADJUSTMENT GROUTE_SKIP_FANOUT

COMMON_SETTINGS    := $(THREADS) $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS) \
                      $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER)
FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(WEST_STRIP) $(CHANNEL_WIDTH) $(EAST_STRIP) \
                      $(BACK_GAP) $(NORTH_BAND_SHARE) $(ARRAY_ROW_GAP) $(MACRO_HALO)
PLACE_SETTINGS     := $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_MODE_GATE) $(SETUP_MARGIN)
GROUTE_SETTINGS    := $(GROUTE_ADJUSTMENT) $(GROUTE_SKIP_FANOUT)

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and its settings. It is rewritten
# only when they change, so a stage reruns on new content, never on new dates.
# $(call stamp,INPUTS,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

DIRS := $(B)/stamps $(B)/logs $(B)/reports $(B)/synth $(B)/layout $(B)/images

$(DIRS):
	@mkdir -p $@

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

NETLIST := $(B)/synth/$(DESIGN).v

synth: $(NETLIST)

$(B)/stamps/synth: FORCE | $(DIRS)
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(LIB_FILES) $(LEF_FILES) \
	  $(DONT_USE_CELLS) $(LEAF_CLOCK_GATING) $(CLOCK_GATE_CELL) $(SYNTH_SETTINGS))

$(NETLIST): $(B)/stamps/synth
	NETLIST=$@ REPORT_DIR=$(B)/reports $(call run_synthesis,$(B)/logs/synth.log)
	@grep -h "FLOW-040" $(B)/logs/synth.log || true

# ----------------------------------------------------------------------------
#  Layout stages
# ----------------------------------------------------------------------------

# $(call layout_stage,STAGE,INPUT,SETTINGS)
# Each stage runs flow/STAGE.tcl on the database of the stage before and saves
# its own, with a DEF for the open tools.
define layout_stage
$(B)/stamps/$(1): $(2) FORCE | $(DIRS)
	$$(call stamp,$(2) flow/$(1).tcl flow/setup.tcl $(SDC_FUNC) tools/tools.mk $(LAYOUT_HOOKS),$$(COMMON_SETTINGS) $(3))

$(B)/layout/$(1).odb: $(B)/stamps/$(1)
	$$(call run_layout,flow/$(1).tcl,$(B)/logs/$(1).log,$(if $(filter %.odb,$(2)),IN_DB=$(2)) \
	  NETLIST=$(NETLIST) OUT_DB=$$@ OUT_DEF=$(B)/layout/$(1).def REPORT_DIR=$(B)/reports)
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,scan_swap,$(B)/layout/floorplan.odb,))
$(eval $(call layout_stage,power_grid,$(B)/layout/scan_swap.odb,))
$(eval $(call layout_stage,global_place,$(B)/layout/power_grid.odb,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,scan_stitch,$(B)/layout/global_place.odb,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,repair,$(B)/layout/scan_stitch.odb,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,detail_place,$(B)/layout/repair.odb,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,global_route,$(B)/layout/detail_place.odb,$(GROUTE_SETTINGS)))

# Scripts that a stage sources beside its own
SOURCED_clock_tree := flow/clock_trunk.tcl flow/clock_own.tcl

# $(call corner_stage,STAGE,INPUT,SETTINGS)
# As layout_stage, for the stages that time the slow and fast corners.
define corner_stage
$(B)/stamps/$(1): $(2) FORCE | $(DIRS)
	$$(call stamp,$(2) flow/$(1).tcl $$(SOURCED_$(1)) flow/corners.tcl flow/setup.tcl $(SDC_FUNC) tools/tools.mk $(LAYOUT_HOOKS),$$(COMMON_SETTINGS) $$(FAST_LIB_FILES) $(3))

$(B)/layout/$(1).odb: $(B)/stamps/$(1)
	$$(call run_layout,flow/$(1).tcl,$(B)/logs/$(1).log,IN_DB=$(2) \
	  NETLIST=$(NETLIST) OUT_DB=$$@ OUT_DEF=$(B)/layout/$(1).def REPORT_DIR=$(B)/reports)
endef

$(eval $(call corner_stage,clock_tree,$(B)/layout/detail_place.odb,$(CLOCK_SETTINGS)))
$(eval $(call corner_stage,global_route_final,$(B)/layout/clock_tree.odb,$(ROUTE_SETTINGS)))
$(eval $(call corner_stage,detail_route,$(B)/layout/global_route_final.odb,$(ROUTE_SETTINGS)))
$(eval $(call corner_stage,route_repair,$(B)/layout/detail_route.odb,$(ROUTED_HOLD_MARGIN)))
$(eval $(call layout_stage,fill,$(B)/layout/route_repair.odb,$(FILL_CELLS)))
$(eval $(call layout_stage,final,$(B)/layout/fill.odb,$(FILL_CELLS)))

GDS := $(B)/layout/$(DESIGN).gds

$(B)/stamps/gds: $(B)/layout/final.odb FORCE | $(DIRS)
	$(call stamp,$(B)/layout/final.def flow/gds_merge.py $(GDS_FILES) $(LEF_FILES),$(GDS_ALLOW_EMPTY))

$(GDS): $(B)/stamps/gds
	klayout -zz -rd def_file=$(B)/layout/final.def -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd lef_files="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r flow/gds_merge.py > $(B)/logs/gds_merge.log 2>&1 || { tail -20 $(B)/logs/gds_merge.log; exit 1; }

cts:    $(B)/layout/clock_tree.odb
route:  $(B)/layout/route_repair.odb
gds:    $(GDS) $(B)/images/final.png $(B)/images/clock_tree.png

floorplan: $(B)/layout/power_grid.odb $(B)/images/floorplan.png
place:     $(B)/layout/detail_place.odb $(B)/images/global_place.png $(B)/images/detail_place.png
groute:    $(B)/layout/global_route.odb $(B)/images/detail_place.png $(B)/images/congestion.png

# ----------------------------------------------------------------------------
#  Pictures and checks
# ----------------------------------------------------------------------------

LAYOUT_VIEWER    := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
PICTURE          := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui
CONGESTION_LAYER ?= M6

# Pictures follow stamps of their inputs too. The floorplan is drawn from the
# power grid stage and the congestion over the placed cells.
picture_def = $(B)/layout/$(if $(filter floorplan,$(1)),power_grid,$(1)).def

$(B)/stamps/image_congestion: $(B)/layout/global_route.odb FORCE | $(DIRS)
	$(call stamp,$(B)/layout/detail_place.def $(B)/layout/global_route.congestion flow/congestion_image.tcl,$(CONGESTION_LAYER))

$(B)/stamps/image_%: $(B)/layout/%.odb FORCE | $(DIRS)
	$(call stamp,$(call picture_def,$*) flow/image.tcl,)

$(B)/stamps/image_floorplan: $(B)/layout/power_grid.odb FORCE | $(DIRS)
	$(call stamp,$(call picture_def,floorplan) flow/image.tcl,)

$(B)/images/congestion.png: $(B)/stamps/image_congestion
	DEF=$(B)/layout/detail_place.def CONGESTION_MAP=$(B)/layout/global_route.congestion \
	  CONGESTION_LAYER=$(CONGESTION_LAYER) IMAGE=$@ \
	  $(PICTURE) flow/congestion_image.tcl > $(B)/logs/image_congestion.log 2>&1

# The clock tree's trunk and tap nets over the floorplan, from the final DEF
$(B)/stamps/image_clock_tree: $(B)/layout/final.odb FORCE | $(DIRS)
	$(call stamp,$(B)/layout/final.def flow/clock_image.tcl,)

$(B)/images/clock_tree.png: $(B)/stamps/image_clock_tree
	DEF=$(B)/layout/final.def IMAGE=$@ $(PICTURE) flow/clock_image.tcl > $(B)/logs/image_clock_tree.log 2>&1

$(B)/images/%.png: $(B)/stamps/image_%
	DEF=$(call picture_def,$*) IMAGE=$@ $(PICTURE) flow/image.tcl > $(B)/logs/image_$*.log 2>&1

check-floorplan: $(B)/layout/floorplan.odb $(B)/layout/detail_place.odb
	FLOORPLAN_DEF=$(B)/layout/floorplan.def PLACED_DEF=$(B)/layout/detail_place.def \
	  $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

clean:
	rm -rf $(B)/stamps $(B)/logs $(B)/reports $(B)/synth $(B)/layout $(B)/images

FORCE:

# Stamps are kept, so that a picture is redrawn only when its input changes.
.SECONDARY:

include checks.mk
include measure.mk
include scan.mk
include eco.mk
include metal.mk
include views.mk
