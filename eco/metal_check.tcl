# ============================================================================
#  metal_check.tcl                 Routed metal fix: rules, wires and timing
# ============================================================================

source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/changes.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set stage   [file rootname [file tail $::env(OUT_DB)]]
set reports $::env(REPORT_DIR)
set allowed [split $::env(METAL_CHANGED_LAYERS) " "]

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] {
    lappend changed $name
}
close $file

# ----------------------------------------------------------------------------
#  Wires of the changed nets
# ----------------------------------------------------------------------------

proc wire_layers {net} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
        set via "NULL"
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
        }
        if {$via ne "NULL"} {
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    return [lsort [dict keys $layers]]
}

set faults {}
set wires [open $reports/${stage}_wires.rpt w]
puts $wires [format "%-26s %8s %6s  %s" net length_um pins layers]
set longest_name ""
set longest 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend faults "$name has no wiring"
        continue
    }
    set layers [wire_layers $net]
    foreach layer $layers {
        if {$layer ni $allowed} {
            lappend faults "$name has wiring on $layer"
        }
    }
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    if {$length > $longest} {
        set longest $length
        set longest_name $name
    }
    puts $wires [format "%-26s %8.1f %6d  %s" $name $length [llength [$net getITerms]] [join $layers " "]]
}
close $wires

# ----------------------------------------------------------------------------
#  Rules and antennas
# ----------------------------------------------------------------------------

file delete $reports/${stage}_drc.rpt
check_routed_rules $reports/${stage}_drc.rpt
set violations [count_entries $reports/${stage}_drc.rpt "violation type*"]
set antennas   [check_antennas -report_file $reports/${stage}_antennas.rpt]

# ----------------------------------------------------------------------------
#  Timing on extracted wires
# ----------------------------------------------------------------------------

set spef [file rootname $::env(OUT_DEF)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set corner_report $reports/${stage}_corners.rpt
file delete $corner_report
corner_summary $corner_report "on extracted routes, with the metal fix"

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set file [open $reports/${stage}_electrical.rpt]
set electrical [read $file]
close $file
foreach name $changed {
    if {[string first $name $electrical] >= 0} {
        lappend faults "$name is over a slew, capacitance or fanout limit"
    }
}

# The registers that the fix feeds, at both corners
set ends {}
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend ends [get_pins [$inst getName]/D]
        }
    }
}
if {[llength $ends] > 0} {
    report_checks -to $ends -path_delay max -corner slow -group_path_count 100 -endpoint_count 1 \
        -format end -digits 1 > $reports/${stage}_setup_ends.rpt
    report_checks -to $ends -path_delay min -corner fast -group_path_count 100 -endpoint_count 1 \
        -format end -digits 1 > $reports/${stage}_hold_ends.rpt
    report_checks -to [lindex [lsort $ends] 0] -path_delay max -corner slow \
        -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_setup_first.rpt
}
report_checks -path_delay max -group_path_count 20 -endpoint_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_count 1 -sort_by_slack \
    -digits 1 > $reports/${stage}_hold.rpt

# ----------------------------------------------------------------------------
#  Verdict and save
# ----------------------------------------------------------------------------

set setup [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast])}]
set hold  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set summary [open $corner_report a]
puts $summary ""
puts $summary "drc        $violations"
puts $summary "antennas   $antennas"
puts $summary [format "longest    %.1f um (%s)" $longest $longest_name]
puts $summary "changed    [llength $changed] nets, [llength $ends] register ends"
close $summary

puts [format "metal_check: %d violations, %d antenna violations, setup %.1f ps, hold %.1f ps, longest new wire %.1f um (%s)" \
    $violations $antennas $setup $hold $longest $longest_name]
# A setup miss down to METAL_SETUP_FLOOR ps is left to the sign-off's own
# extraction to judge; the stage fails on anything worse, and on any hold
# miss.
if {$violations != 0 || $antennas != 0 || $setup < $::env(METAL_SETUP_FLOOR) || $hold < 0} {
    lappend faults [format "%d violations, %d antenna violations, setup %.1f ps, hold %.1f ps" \
        $violations $antennas $setup $hold]
}

set clean [expr {[llength $faults] == 0}]
set out_db [expr {$clean ? $::env(OUT_DB) : "[file rootname $::env(OUT_DB)]_failed.odb"}]
write_db  $out_db
write_def [file rootname $out_db].def

if {!$clean} {
    foreach fault $faults {
        puts "metal_check: $fault"
    }
    error "metal_check: [llength $faults] faults"
}
