# ============================================================================
#  place.tcl                       Repair and placement of the changed cells
# ============================================================================

source [file dirname [info script]]/../flow/corners.tcl
source [file dirname [info script]]/changes.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set stage   [file rootname [file tail $::env(OUT_DB)]]
set reports $::env(REPORT_DIR)

hold_clock_tree
set base [cell_states]

# ----------------------------------------------------------------------------
#  Repair on global routes
# ----------------------------------------------------------------------------

set corner_report $reports/${stage}_corners.rpt
file delete $corner_report

global_route -start_incremental

# The buffer behind each playback input follows its pin to the south edge,
# so that it, not the driver outside, drives the long wire to the logic.
set core [$block getCoreArea]
foreach port [get_ports -quiet pb_*] {
    if {[get_property $port direction] ne "input"} continue
    set bterm [$block findBTerm [get_name $port]]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "place: [get_name $port] drives [llength $loads] pins, not one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    $buffer setLocation [[$bterm getBBox] xMin] [$core yMin]
    puts "place: [$buffer getName] follows [get_name $port] to the south edge"
}

estimate_parasitics -global_routing
corner_summary $corner_report "on global routes, before repair"
report_checks -path_delay max -group_path_count 1000 -endpoint_count 1 -sort_by_slack \
    -slack_max 0 -format end -digits 1 > $reports/${stage}_misses.rpt

# Only the misses are repaired, a few cells at a time and with the logic
# kept, and hold only where it misses, so that the change stays small.
repair_design
repair_misses $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
#  Legal places for the changed cells
# ----------------------------------------------------------------------------

# Every cell that the repair left as it was is locked, so that only new and
# resized cells look for a place, and the rest of the routed layout stays.
set changed {}
set locked  {}
set states  [cell_states]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name] || [dict get $base $name] ne [dict get $states $name]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
#  Spare cells
# ----------------------------------------------------------------------------

source $::env(ECO_HOOKS)
source [file dirname [info script]]/spares.tcl
place_spares $::env(SPARE_PITCH) $::env(SPARE_CENTRE_REACH) $::env(SPARE_MIN_FREE) \
    $::env(SPARE_REGISTER_REACH) $reports/${stage}_spares.rpt

# A metal fix moves pins off the tie nets, so they stay below the held layers.
hold_net_layers [get_nets spare_g*_tie_net] $::env(SPARE_TIE_LAYERS)

# Nets on a changed cell are routed again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
#  Counts and timing
# ----------------------------------------------------------------------------

set counts [count_changes $base]
puts "place: [join [lmap {name count} $counts {list $count $name}] {, }], [dict size $touched] nets to route"

estimate_parasitics -global_routing
corner_summary $corner_report "on global routes, after repair"
record_changes $corner_report [dict merge $counts [list nets [dict size $touched]]]

report_checks -path_delay max -group_path_count 20 -endpoint_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_timing.rpt

release_clock_tree

write_db     $::env(OUT_DB)
write_guides [file rootname $::env(OUT_DB)].guide
write_def    $::env(OUT_DEF)
