# ============================================================================
#  views.mk                        Hand-off views of every revision
# ============================================================================

.PHONY: views views-guard

# ----------------------------------------------------------------------------
#  Revisions
# ----------------------------------------------------------------------------

# The change-order revision joins once its make include is in the checkout.
# Its database, netlist, GDS and constraints can be named on the command line.
ECO_DIR       ?= $(B)/eco
ECO_GDS       ?= $(ECO_DIR)/$(DESIGN)_eco.gds
ECO_SDC_FUNC  ?= constraints/rse_eco_func.sdc
ECO_SDC_SHIFT ?= constraints/rse_eco_shift.sdc

REVISIONS := base $(if $(wildcard eco.mk),eco) $(if $(wildcard metal.mk),metal)
REVISION  ?= $(REVISIONS)

base_DB        := $(B)/layout/final.odb
base_NETLIST   := $(B)/layout/final.v
base_GDS       := $(GDS)
base_SDC_func  := $(SDC_FUNC)
base_SDC_shift := $(SDC_SHIFT)

eco_DB         := $(ECO_DIR)/final.odb
eco_NETLIST    := $(ECO_DIR)/final.v
eco_GDS        := $(ECO_GDS)
eco_SDC_func   := $(ECO_SDC_FUNC)
eco_SDC_shift  := $(ECO_SDC_SHIFT)

# The metal revision keeps the second stepping's pins and constraints.
metal_DB        := $(METAL)/final.odb
metal_NETLIST   := $(METAL)/final.v
metal_GDS       := $(METAL_GDS)
metal_SDC_func  := $(ECO_SDC_FUNC)
metal_SDC_shift := $(ECO_SDC_SHIFT)

# ----------------------------------------------------------------------------
#  Modes and corners
# ----------------------------------------------------------------------------

VIEW_MODES   := func shift
VIEW_CORNERS := ss tt ff
VIEW_THREADS ?= 4

ss_VIEW_LIBS = $(LIB_FILES)
tt_VIEW_LIBS = $(TYPICAL_LIB_FILES)
ff_VIEW_LIBS = $(FAST_LIB_FILES)

# ----------------------------------------------------------------------------
#  Views of one revision
# ----------------------------------------------------------------------------

# $(call revision_views,REVISION)
define revision_views
$(1)_VIEWS := $(B)/views/$(1)
$(1)_SPEF  := $(B)/views/$(1)/spef/$(DESIGN)_ss.spef
$(1)_VIEW_FILES := $(B)/views/$(1)/gds/$(DESIGN).gds $(B)/views/$(1)/lef/$(DESIGN).lef \
  $(B)/views/$(1)/verilog/$(DESIGN).v $(B)/views/$(1)/$(DESIGN)_pins.rpt \
  $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(1)/spef/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(B)/views/$(1)/sdc/$(DESIGN)_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(B)/views/$(1)/lib/$(DESIGN)_$(1)_$(mode)_$(corner).lib))

.PHONY: views-$(1)

views-$(1): $$($(1)_VIEW_FILES)
	python3 scripts/check_views.py $$($(1)_VIEWS) --design $(DESIGN) --revision $(1) \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS)
	@grep -h '^write_views: wrote .* setup' $(B)/logs/views_$(1)_*_*.log || true

$(B)/views/$(1)/gds/$(DESIGN).gds: $$($(1)_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

$(B)/views/$(1)/verilog/$(DESIGN).v: $$($(1)_DB)
	@mkdir -p $$(@D)
	cp $$($(1)_NETLIST) $$@

$(B)/views/$(1)/$(DESIGN)_pins.rpt: $(B)/views/$(1)/lef/$(DESIGN).lef scripts/pin_edges.py
	python3 scripts/pin_edges.py $$< --design $(DESIGN) --out $$@

# The platform has one set of extraction rules, so the one extraction of the
# routed revision stands under the name of every corner.
$(B)/stamps/views_$(1)_layout: $$($(1)_DB) FORCE | $(DIRS)
	$$(call stamp,$$($(1)_DB) scripts/write_views.tcl tools/tools.mk,$$(LIB_FILES))

$(B)/views/$(1)/lef/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(1)/spef/$(DESIGN)_$(corner).spef) &: \
  $(B)/stamps/views_$(1)_layout
	@mkdir -p $(B)/views/$(1)/lef $(B)/views/$(1)/spef
	$$(call run_layout,scripts/write_views.tcl,$(B)/logs/views_$(1)_layout.log,THREADS=$(VIEW_THREADS) \
	  IN_DB=$$($(1)_DB) VIEW_STEP=layout VIEW_DIR=$$($(1)_VIEWS) VIEW_SPEF=$$($(1)_SPEF))
	for corner in $(filter-out ss,$(VIEW_CORNERS)); do \
	  ln -f $$($(1)_SPEF) $(B)/views/$(1)/spef/$(DESIGN)_$$$$corner.spef; done
endef

# $(call mode_constraints,REVISION,MODE)
# Written at the slow corner, where the port budgets take their reference
# register from the extracted clock tree.
define mode_constraints
$(B)/stamps/views_$(1)_$(2): $(B)/stamps/views_$(1)_layout FORCE | $(DIRS)
	$$(call stamp,$(B)/stamps/views_$(1)_layout $$($(1)_SDC_$(2)) scripts/write_views.tcl tools/tools.mk,$$(LIB_FILES))

$(B)/views/$(1)/sdc/$(DESIGN)_$(2).sdc: $(B)/stamps/views_$(1)_$(2) | $$($(1)_SPEF)
	@mkdir -p $$(@D)
	$$(call run_layout,scripts/write_views.tcl,$(B)/logs/views_$(1)_$(2).log,THREADS=$(VIEW_THREADS) \
	  IN_DB=$$($(1)_DB) VIEW_STEP=constraints VIEW_DIR=$$($(1)_VIEWS) VIEW_SPEF=$$($(1)_SPEF) \
	  VIEW_MODE=$(2) MODE_SDC=$$($(1)_SDC_$(2)))
endef

# $(call timing_model,REVISION,MODE,CORNER)
define timing_model
$(B)/stamps/views_$(1)_$(2)_$(3): $(B)/stamps/views_$(1)_layout FORCE | $(DIRS)
	$$(call stamp,$(B)/stamps/views_$(1)_layout $$($(1)_SDC_$(2)) scripts/write_views.tcl tools/tools.mk,$$($(3)_VIEW_LIBS))

$(B)/views/$(1)/lib/$(DESIGN)_$(1)_$(2)_$(3).lib: $(B)/stamps/views_$(1)_$(2)_$(3) | $$($(1)_SPEF)
	@mkdir -p $$(@D)
	$$(call run_layout,scripts/write_views.tcl,$(B)/logs/views_$(1)_$(2)_$(3).log,THREADS=$(VIEW_THREADS) \
	  IN_DB=$$($(1)_DB) VIEW_STEP=timing VIEW_DIR=$$($(1)_VIEWS) VIEW_SPEF=$$($(1)_SPEF) \
	  VIEW_MODE=$(2) MODE_SDC=$$($(1)_SDC_$(2)) VIEW_CORNER=$(3) \
	  VIEW_LIBRARY=$(DESIGN)_$(1)_$(2)_$(3) LIB_FILES="$$($(3)_VIEW_LIBS)")
	@grep -h '^write_views: wrote' $(B)/logs/views_$(1)_$(2)_$(3).log
endef

$(foreach revision,$(REVISIONS),$(eval $(call revision_views,$(revision))))
$(foreach revision,$(REVISIONS),$(foreach mode,$(VIEW_MODES), \
  $(eval $(call mode_constraints,$(revision),$(mode)))))
$(foreach revision,$(REVISIONS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call timing_model,$(revision),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------------------

views: views-guard $(addprefix views-,$(filter $(REVISIONS),$(REVISION)))

views-guard:
	@test -z "$(filter-out $(REVISIONS),$(REVISION))" || \
	  { echo "views: no revision $(filter-out $(REVISIONS),$(REVISION)), only $(REVISIONS)"; exit 1; }
