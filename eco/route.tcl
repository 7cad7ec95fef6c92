# ============================================================================
#  route.tcl                       Detailed route of the touched nets
# ============================================================================

source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/changes.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set stage   [file rootname [file tail $::env(OUT_DB)]]
set reports $::env(REPORT_DIR)

read_guides [file rootname $::env(IN_DB)].guide

# ----------------------------------------------------------------------------
#  Route
# ----------------------------------------------------------------------------

# Wires that are still sound stay, and only the touched nets are routed.
file delete $reports/${stage}_drc.rpt
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $reports/${stage}_drc.rpt \
    -verbose 1

set violations [count_entries $reports/${stage}_drc.rpt "violation type*"]
set antennas   [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "route: $violations violations, $antennas antenna violations"

# ----------------------------------------------------------------------------
#  Routed timing
# ----------------------------------------------------------------------------

set spef [file rootname $::env(OUT_DEF)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set corner_report $reports/${stage}_corners.rpt
file delete $corner_report
corner_summary $corner_report "on extracted routes"
set summary [open $corner_report a]
puts $summary ""
puts $summary "drc        $violations"
puts $summary "antennas   $antennas"
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_count 1 -sort_by_slack \
    -digits 1 > $reports/${stage}_hold.rpt

# ----------------------------------------------------------------------------
#  Verdict and save
# ----------------------------------------------------------------------------

set clean [expr {$violations == 0 && $antennas == 0}]
set out_db [expr {$clean ? $::env(OUT_DB) : "[file rootname $::env(OUT_DB)]_violations.odb"}]
write_db  $out_db
write_def [file rootname $out_db].def

if {!$clean} {
    error "route: $violations violations and $antennas antenna violations left"
}
