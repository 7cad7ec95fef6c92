# ============================================================================
#  route_repair.tcl                Timing repair on the routed design
# ============================================================================

source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The AND gates on the scan ports keep scan_in off the chains outside scan
# mode, so the functional constraints hide the paths from scan_in to the
# first flops. With scan_mode free as well they get hold repair here, as the
# shift mode needs (16.5 ps short at SS without it, run b26).
unset_case_analysis [get_ports scan_mode]
set_false_path -setup -from [get_ports scan_mode]

set stage   [file rootname [file tail $::env(OUT_DB)]]
set reports $::env(REPORT_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

# The last misses after routing are mended here, on the routed wires, with
# the few cells they need routed in place.
repair_routed_design $rules 0 $::env(ROUTED_HOLD_MARGIN)

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

check_routed_rules $reports/${stage}_drc.rpt

proc count_entries {file pattern} {
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match $pattern $line]} {
            incr count
        }
    }
    close $in
    return $count
}
set violations [count_entries $reports/${stage}_drc.rpt "violation type*"]
set antennas   [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "route_repair: $violations violations, $antennas antenna violations"

set spef [file rootname $::env(OUT_DEF)].spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set corner_report $reports/${stage}_corners.rpt
file delete $corner_report
corner_summary $corner_report "after repair on extracted routes"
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
    error "route_repair: $violations violations and $antennas antenna violations left"
}
