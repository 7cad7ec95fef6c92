# ============================================================================
#  measure.mk                      Own measurements of the final layout
# ============================================================================

.PHONY: measure check-slvt check-utilization check-clock check-idle-power check-bumps check-route-margin

# ----------------------------------------------------------------------------
#  Inputs and settings
# ----------------------------------------------------------------------------

FINAL_DB      ?= $(B)/layout/final.odb
FINAL_NETLIST ?= $(B)/layout/final.v
FINAL_SPEF    ?= $(B)/layout/route_repair.spef
ACTIVITY_DIR  ?= $(B)/activity

# The typical libraries are of the same families as the slow ones. The SRAM
# keeps its one view.
TYPICAL_LIB_FILES = $(subst _SS_nldm_,_TT_nldm_,$(LIB_FILES))
export TYPICAL_LIB_FILES

MEASURE_THREADS  ?= 4
SLVT_SHARE_LIMIT := 35
IDLE_POWER_LIMIT := 15
CLOCK_CORNERS    := slow typical fast

# Windows in ns of the bench's runs. Full load is the stretch where the
# second recording and the playback of the first both run, and idle follows
# the bench's own idle_start_ns figure, with register reads going on.
ACTIVITY_SCOPE  := rse_tb/dut
WORKLOAD_WINDOW := 4000 6500
IDLE_WINDOW     := 2000 10000

MEASURE_ENV := THREADS=$(MEASURE_THREADS) REPORT_DIR=$(B)/reports

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

measure: check-slvt check-utilization check-clock check-idle-power check-bumps check-route-margin

check-slvt: $(FINAL_DB)
	@mkdir -p $(B)/logs $(B)/reports
	$(call run_layout,scripts/slvt_share.tcl,$(B)/logs/slvt_share.log,$(MEASURE_ENV) \
	  IN_DB=$(FINAL_DB) SLVT_SHARE_LIMIT=$(SLVT_SHARE_LIMIT))
	@grep -h '^slvt_share:' $(B)/logs/slvt_share.log

check-utilization: $(FINAL_DB)
	@mkdir -p $(B)/logs $(B)/reports
	$(call run_layout,scripts/utilization.tcl,$(B)/logs/utilization.log,$(MEASURE_ENV) IN_DB=$(FINAL_DB))
	@grep -h '^utilization:' $(B)/logs/utilization.log

# Insertion at every sink of the routed layout, one corner a session, each
# held to the limit. Every corner runs, so that all figures are printed.
check-clock: $(FINAL_DB)
	@mkdir -p $(B)/logs $(B)/reports
	@failed=""; for corner in $(CLOCK_CORNERS); do \
	  ( $(call run_layout,scripts/clock_report.tcl,$(B)/logs/clock_report_$$corner.log,$(MEASURE_ENV) \
	    IN_DB=$(FINAL_DB) CLOCK_CORNER=$$corner CLOCK_PARASITICS=$(FINAL_SPEF)) ) || failed="$$failed $$corner"; \
	  grep -h '^clock_report:' $(B)/logs/clock_report_$$corner.log; \
	done; test -z "$$failed"

check-idle-power: $(FINAL_DB)
	@mkdir -p $(B)/logs $(B)/reports
	GATE_NETLIST=$(FINAL_NETLIST) ACTIVITY_DIR=$(ACTIVITY_DIR) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  WORKLOAD_WINDOW="$(WORKLOAD_WINDOW)" IDLE_WINDOW="$(IDLE_WINDOW)" scripts/idle_activity.sh
	$(call run_layout,scripts/idle_power.tcl,$(B)/logs/idle_power.log,$(MEASURE_ENV) \
	  IN_DB=$(FINAL_DB) PARASITICS=$(FINAL_SPEF) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) POWER_LIB_FILES="$(LIB_FILES)" \
	  WORKLOAD_ACTIVITY=$(ACTIVITY_DIR)/workload.saif IDLE_ACTIVITY=$(ACTIVITY_DIR)/idle.saif \
	  IDLE_POWER_LIMIT=$(IDLE_POWER_LIMIT))
	@cat $(B)/reports/idle_power.rpt
	@grep -h '^idle_power:' $(B)/logs/idle_power.log

# The sign-off configuration's bump points must lie on this layout's straps.
check-bumps: $(FINAL_DB)
	python3 scripts/bump_sources.py $(B)/layout/final.def --check signoff/$(DESIGN).toml

# Overflow of the tree stage's placement with a quarter of the tracks held
# back, the room that the flow leaves for rerouting in a change order. It is
# a figure for the run table, with no limit.
ROUTE_MARGIN_ADJUSTMENT := 0.25

check-route-margin: $(B)/layout/clock_tree.odb
	@mkdir -p $(B)/logs $(B)/reports
	$(call run_layout,scripts/route_margin.tcl,$(B)/logs/route_margin.log,$(MEASURE_ENV) \
	  IN_DB=$(B)/layout/clock_tree.odb MARGIN_ADJUSTMENT=$(ROUTE_MARGIN_ADJUSTMENT))
	@grep -h '^route_margin:' $(B)/logs/route_margin.log
