# ============================================================================
#  check_spares.tcl                Spare groups, their ties and their reach
# ============================================================================

read_db $::env(IN_DB)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reach   [expr {$::env(SPARE_REGISTER_REACH) * $dbu}]
set radius  [expr {$::env(SPARE_NEAR_REACH) * $dbu}]
set needed  $::env(SPARE_NEAR_CELLS)
set used_ok [expr {[info exists ::env(SPARE_USED_ALLOWED)] ? $::env(SPARE_USED_ALLOWED) : 0}]
set faults  {}

# ----------------------------------------------------------------------------
#  Groups
# ----------------------------------------------------------------------------

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    error "check_spares: no spare groups in $::env(IN_DB)"
}

proc output_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    return $loads
}

set free_cells {}
set used_cells {}
set kinds      {}
set centres    {}
foreach {group members} $groups {
    set ties [lmap inst $members {
        expr {[string match TIELO* [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    if {[llength $ties] != 1} {
        lappend faults "$group has [llength $ties] tie cells"
        continue
    }
    set tie_net [[[lindex $ties 0] findITerm L] getNet]

    set x_sum 0
    set y_sum 0
    foreach inst $members {
        set box [$inst getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![$inst isDoNotTouch]} {
            lappend faults "[$inst getName] is not kept from optimization"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {[lindex $ties 0] eq $inst} continue

        set master [[$inst getMaster] getName]
        set kind   [lindex [split $master _] 0]
        if {[output_loads $inst] > 0} {
            lappend used_cells [list [$inst getName] $kind $group]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on the tie of $group"
            }
        }
        lappend free_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict incr kinds $kind
    }
    set count [llength $members]
    lappend centres [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}
if {[llength $used_cells] > 0 && !$used_ok} {
    lappend faults "[llength $used_cells] spares drive loads: [lrange $used_cells 0 4]"
}

# ----------------------------------------------------------------------------
#  Reach of every register
# ----------------------------------------------------------------------------

set registers 0
set worst_distance 0
set worst_register ""
set fewest -1
set fewest_register ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest -1
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst_distance} {
        set worst_distance $nearest
        set worst_register [$inst getName]
    }

    set near 0
    foreach cell $free_cells {
        lassign $cell cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $radius} {
            incr near
        }
    }
    if {$fewest < 0 || $near < $fewest} {
        set fewest $near
        set fewest_register [$inst getName]
    }
}
if {$worst_distance > $reach} {
    lappend faults [format "%s lies %.1f um from the nearest group, over %s um" \
        $worst_register [expr {$worst_distance / double($dbu)}] $::env(SPARE_REGISTER_REACH)]
}
if {$fewest < $needed} {
    lappend faults "$fewest_register has $fewest free spares within $::env(SPARE_NEAR_REACH) um, under $needed"
}

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORT_DIR)/spares_check.rpt w]
puts $report [format "%-22s %d" groups [dict size $groups]]
puts $report [format "%-22s %d" "free logic spares" [llength $free_cells]]
puts $report [format "%-22s %d" "used spares" [llength $used_cells]]
puts $report [format "%-22s %d" registers $registers]
puts $report [format "%-22s %.1f um (%s)" "farthest from a group" [expr {$worst_distance / double($dbu)}] $worst_register]
puts $report [format "%-22s %d (%s)" "fewest within reach" $fewest $fewest_register]
puts $report ""
puts $report "free spares by function"
dict for {kind count} $kinds {
    puts $report [format "  %-20s %d" $kind $count]
}
if {[llength $used_cells] > 0} {
    puts $report ""
    puts $report "used spares"
    foreach cell $used_cells {
        puts $report [format "  %-28s %-10s %s" {*}$cell]
    }
}
close $report

set summary [format "%d groups, %d free logic spares, farthest register %.1f um from a group, fewest %d within %s um" \
    [dict size $groups] [llength $free_cells] [expr {$worst_distance / double($dbu)}] $fewest $::env(SPARE_NEAR_REACH)]
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "check_spares: $fault"
    }
    puts "check_spares: FAIL, [llength $faults] faults; $summary"
    exit 1
}
puts "check_spares: PASS, $summary"
