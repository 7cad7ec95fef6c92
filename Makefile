# ============================================================================
#  Makefile                        Synthesis and layout of the rse block
# ============================================================================

DESIGN  := rse
BUILD   ?= build
THREADS ?= 8
B       := $(BUILD)

.DEFAULT_GOAL := place
.PHONY: synth floorplan place groute check-floorplan clean FORCE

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
SETUP_MARGIN      := 10

# global route
GROUTE_ADJUSTMENT := 0.25
GROUTE_SKIP_FANOUT := 1000

export LEAF_CLOCK_GATING CLOCK_GATE_CELL
export CORE_UTILIZATION CORE_ASPECT WEST_STRIP CHANNEL_WIDTH EAST_STRIP BACK_GAP NORTH_BAND_SHARE ARRAY_ROW_GAP MACRO_HALO
export MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY SCAN_CHAINS SETUP_MARGIN GROUTE_ADJUSTMENT GROUTE_SKIP_FANOUT

COMMON_SETTINGS    := $(THREADS) $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS) \
                      $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER)
FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(CORE_ASPECT) $(WEST_STRIP) $(CHANNEL_WIDTH) $(EAST_STRIP) \
                      $(BACK_GAP) $(NORTH_BAND_SHARE) $(ARRAY_ROW_GAP) $(MACRO_HALO)
PLACE_SETTINGS     := $(PLACE_DENSITY) $(SCAN_CHAINS) $(SETUP_MARGIN)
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
	$$(call stamp,$(2) flow/$(1).tcl flow/setup.tcl $(SDC_FUNC) tools/tools.mk,$$(COMMON_SETTINGS) $(3))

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

$(B)/images/%.png: $(B)/stamps/image_%
	DEF=$(call picture_def,$*) IMAGE=$@ $(PICTURE) flow/image.tcl > $(B)/logs/image_$*.log 2>&1

check-floorplan: $(B)/layout/floorplan.odb $(B)/layout/detail_place.odb
	FLOORPLAN_DEF=$(B)/layout/floorplan.def PLACED_DEF=$(B)/layout/detail_place.def \
	  $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

clean:
	rm -rf $(B)/stamps $(B)/logs $(B)/reports $(B)/synth $(B)/layout $(B)/images

FORCE:

include checks.mk
