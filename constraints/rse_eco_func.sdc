# ============================================================================
#  rse_eco_func.sdc                Functional mode, second stepping
# ============================================================================

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

set core_period 740.7
set apb_period  10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
#  Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
#  Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates follow their enables and the scan muxes select D.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the domain resets follow their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
#  Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. The ready inputs
# (egr0_tready, egr1_tready, pb_tready, rdq_ready) load their port's register
# slice directly, by design, so their budgets cover that wide load enable.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_clk]

# The NVMe bridge of the second stepping lies farther off, so egress and
# completions keep 52% of the period outside the block in place of 45%.
set share_40 [expr {0.40 * $core_period}]
set share_52 [expr {0.52 * $core_period}]
set apb_budget 4000.0

# ingest, west edge
set ing_in [get_ports {ing_tdata[*] ing_tvalid ing_tlast}]
set_input_delay  {*}$core -max $share_40 $ing_in
set_input_delay  {*}$core -min 0         $ing_in
set_output_delay {*}$core -max $share_40 [get_ports ing_tready]
set_output_delay {*}$core -min 0         [get_ports ing_tready]

# playback, west half of the south edge
set pb_out [get_ports {pb_tdata[*] pb_tvalid pb_tlast}]
set_output_delay {*}$core -max $share_40 $pb_out
set_output_delay {*}$core -min 0         $pb_out
set_input_delay  {*}$core -max $share_40 [get_ports pb_tready]
set_input_delay  {*}$core -min 0         [get_ports pb_tready]

# read requests, north edge
set rdq_out [get_ports {rdq_valid rdq_drive[*] rdq_unit[*] rdq_tag[*]}]
set_output_delay {*}$core -max $share_40 $rdq_out
set_output_delay {*}$core -min 0         $rdq_out
set_input_delay  {*}$core -max $share_40 [get_ports rdq_ready]
set_input_delay  {*}$core -min 0         [get_ports rdq_ready]

# egress, east edge
set egr_out [get_ports {egr*_tdata[*] egr*_tvalid egr*_tlast egr*_tdest[*] egr*_tuser[*]}]
set_output_delay {*}$core -max $share_52 $egr_out
set_output_delay {*}$core -min 0         $egr_out
set_input_delay  {*}$core -max $share_52 [get_ports {egr0_tready egr1_tready}]
set_input_delay  {*}$core -min 0         [get_ports {egr0_tready egr1_tready}]

# completions, east edge
set cpl_in [get_ports {cpl*_tdata[*] cpl*_tvalid cpl*_tlast cpl*_tid[*]}]
set_input_delay  {*}$core -max $share_52 $cpl_in
set_input_delay  {*}$core -min 0         $cpl_in
set_output_delay {*}$core -max $share_52 [get_ports {cpl0_tready cpl1_tready}]
set_output_delay {*}$core -min 0         [get_ports {cpl0_tready cpl1_tready}]

# APB, north edge
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max $apb_budget $apb_in
set_input_delay  {*}$apb -min 0           $apb_in
set_output_delay {*}$apb -max $apb_budget $apb_out
set_output_delay {*}$apb -min 0           $apb_out

# scan, north edge, with chain 15 on apb_clk
set scan_core [get_ports {scan_en scan_mode}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core     [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max $share_40 $scan_core
set_input_delay  {*}$core -min 0         $scan_core
set_output_delay {*}$core -max $share_40 $scan_core_out
set_output_delay {*}$core -min 0         $scan_core_out
set_input_delay  {*}$apb  -max [expr {0.40 * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$apb  -min 0                           [get_ports {scan_in[15]}]
set_output_delay {*}$apb  -max [expr {0.40 * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb  -min 0                           [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
#  Resets
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and enters the core reset synchronizer. Its path is
# bounded to one core period instead of a budget, and hold is cut.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# apb_rst_n is asynchronous and enters the APB reset synchronizer. Its path is
# bounded to one core period instead of a budget, and hold is cut.
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
#  Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------------

# Configuration words are held while their enable passes a synchronizer, and
# the status copy is held while its request and acknowledge pass theirs. Every
# path between the clocks is bounded to one core period in place of setup, and
# hold is cut.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The same for paths from core_clk to apb_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
