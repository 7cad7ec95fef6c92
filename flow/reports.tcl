# ============================================================================
#  reports.tcl                     Timing and area reports of a stage
# ============================================================================

set stage   [file rootname [file tail $::env(OUT_DB)]]
set reports $::env(REPORT_DIR)

# Wires are estimated from the placement, or from the global routes once
# a stage has them.
if {![info exists parasitics]} {
    set parasitics -placement
}
estimate_parasitics $parasitics

report_checks -path_delay max -group_path_count 20 -endpoint_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_count 1 -sort_by_slack \
    -format end -digits 1 > $reports/${stage}_endpoints.rpt

set summary [open $reports/${stage}_summary.rpt w]
puts $summary "stage       $stage"
puts $summary "setup_wns   [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns   [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns    [format %.1f [sta::worst_slack -min]]"
puts $summary "area        [sta::format_area [rsz::design_area] 0]"
puts $summary "utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]"
close $summary

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
