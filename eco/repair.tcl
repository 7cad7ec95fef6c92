# ============================================================================
#  repair.tcl                      Repair of the revision on routed wires
# ============================================================================

source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/changes.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set stage   [file rootname [file tail $::env(OUT_DB)]]
set reports $::env(REPORT_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

# What the repair on global routes left is mended on extracted wires, with
# the tree held as in the placement stage.
hold_clock_tree
set base [cell_states]

set corner_report $reports/${stage}_corners.rpt
file delete $corner_report
read_spef -corner slow [file rootname $::env(IN_DB)].spef
read_spef -corner fast [file rootname $::env(IN_DB)].spef
corner_summary $corner_report "on extracted routes, before repair"

repair_routed_design $rules $::env(ECO_ROUTED_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

set counts [count_changes $base]
release_clock_tree
puts "repair: [join [lmap {name count} $counts {list $count $name}] {, }]"

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

file delete $reports/${stage}_drc.rpt
check_routed_rules $reports/${stage}_drc.rpt

set violations [count_entries $reports/${stage}_drc.rpt "violation type*"]
set antennas   [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "repair: $violations violations, $antennas antenna violations"

set spef [file rootname $::env(OUT_DEF)].spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

corner_summary $corner_report "on extracted routes, after repair"
record_changes $corner_report [dict merge $counts [list drc $violations antennas $antennas]]

report_checks -path_delay max -group_path_count 20 -endpoint_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_count 1 -sort_by_slack \
    -digits 1 > $reports/${stage}_hold.rpt

# ----------------------------------------------------------------------------
#  Verdict and save
# ----------------------------------------------------------------------------

# Timing is judged here too, at both corners, because the revision has no
# later stage that repairs.
set setup [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast])}]
set hold  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set clean [expr {$violations == 0 && $antennas == 0 && $setup >= 0 && $hold >= 0}]
set out_db [expr {$clean ? $::env(OUT_DB) : "[file rootname $::env(OUT_DB)]_failed.odb"}]
write_db  $out_db
write_def [file rootname $out_db].def

if {!$clean} {
    error [format "repair: %d violations, %d antenna violations, setup %.1f ps, hold %.1f ps" \
        $violations $antennas $setup $hold]
}
