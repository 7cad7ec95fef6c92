# ============================================================================
#  rse_eco_shift.sdc               Scan shift mode, second stepping
# ============================================================================

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

set core_period 10000.0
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

# Shift mode: every clock gate is open and every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the domain resets are held inactive.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
#  Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. The second
# stepping changes no shift budget, the playback pins on the south edge
# included.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_clk]

set core_budget [expr {0.40 * $core_period}]
set apb_budget  [expr {0.40 * $apb_period}]

# APB and scan chain 15, apb_clk
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay  {*}$apb -max $apb_budget $apb_in
set_input_delay  {*}$apb -min 0           $apb_in
set_output_delay {*}$apb -max $apb_budget $apb_out
set_output_delay {*}$apb -min 0           $apb_out

# streams, scan chains 0 to 14 and scan controls, core_clk
set core_in {}
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {[string match apb_* $name] || $name in {core_rst_n scan_in[15]}} continue
    lappend core_in $port
}
set core_out {}
foreach port [all_outputs] {
    set name [get_name $port]
    if {[string match apb_* $name] || $name eq "scan_out\[15\]"} continue
    lappend core_out $port
}
set_input_delay  {*}$core -max $core_budget $core_in
set_input_delay  {*}$core -min 0            $core_in
set_output_delay {*}$core -max $core_budget $core_out
set_output_delay {*}$core -min 0            $core_out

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

# Chains never mix the clocks, so the only paths between them are the functional
# crossings, which the functional mode bounds. Here they are bounded to one
# period in place of setup, and hold is cut.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The same for paths from core_clk to apb_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
