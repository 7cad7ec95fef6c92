# ============================================================================
#  scan_stitch.tcl                 Scan chains stitched by location
# ============================================================================

# First stages of the synchronizers, by instance name.
set sync_first_stage *stage1*

source [file dirname [info script]]/setup.tcl

set chain_count $::env(SCAN_CHAINS)
set band        10.0

# ----------------------------------------------------------------------------
#  Scan flops by clock
# ----------------------------------------------------------------------------

# The last chain holds the apb_clk flops, the others share the core_clk ones.
set clock_of {}
foreach clock {core_clk apb_clk} {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            if {[dict exists $clock_of $inst]} {
                error "scan_stitch: [$inst getName] is clocked by more than one clock"
            }
            dict set clock_of $inst [list $clock $edge]
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $clock_of $inst]} {
        error "scan_stitch: [$inst getName] has no clock"
    }
}

# ----------------------------------------------------------------------------
#  Synchronizers
# ----------------------------------------------------------------------------

# A first stage is stitched straight into its own second stage, so that it
# never drives another flop nor ends a chain. The second stage is the one flop
# that its output reaches through a few gates, such as the reset gate.
proc flop_loads {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 3} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[flop_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set second_of {}
set seconds   {}
dict for {inst clock} $clock_of {
    if {![string match $sync_first_stage [$inst getName]]} {
        continue
    }
    set loads [flop_loads [[$inst findITerm QN] getNet] 0]
    if {[llength $loads] != 1} {
        error "scan_stitch: first stage [$inst getName] drives [llength $loads] flops, not one"
    }
    dict set second_of $inst [lindex $loads 0]
    dict set seconds [lindex $loads 0] 1
}

# ----------------------------------------------------------------------------
#  Order by location
# ----------------------------------------------------------------------------

# A unit is a flop, or a synchronizer's two stages, at the first one's place.
proc unit_of {inst} {
    global second_of
    if {[dict exists $second_of $inst]} {
        return [list $inst [dict get $second_of $inst]]
    }
    return [list $inst]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Units in bands of the given height, each band taken in the other direction
# from the one before.
proc serpentine {units band_dbu downward} {
    set rows {}
    foreach unit $units {
        lassign [location [lindex $unit 0]] x y
        dict lappend rows [expr {int($y / $band_dbu)}] [list $x $unit]
    }
    set order {}
    set reverse 0
    foreach row [lsort -integer [expr {$downward ? "-decreasing" : "-increasing"}] [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {$reverse} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order {*}[lindex $entry 1]
        }
        set reverse [expr {!$reverse}]
    }
    return $order
}

# A chain runs south through the west half of its stripe and back north
# through the east half, so both its ends lie near the scan pins.
proc chain_order {units band_dbu} {
    set by_x [lsort -integer -index 0 [lmap unit $units { list [lindex [location [lindex $unit 0]] 0] $unit }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
    set east [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
    concat [serpentine $west $band_dbu 1] [serpentine $east $band_dbu 0]
}

# Falling-edge flops come first in a chain, so that no half cycle passes a bit on.
proc edge_order {units} {
    global clock_of
    set falling {}
    set rising  {}
    foreach unit $units {
        if {[lindex [dict get $clock_of [lindex $unit 0]] 1] eq "fall"} {
            lappend falling $unit
        } else {
            lappend rising $unit
        }
    }
    list $falling $rising
}

set core_units {}
set apb_units  {}
dict for {inst clock} $clock_of {
    if {[dict exists $seconds $inst]} {
        continue
    }
    if {[lindex $clock 0] eq "apb_clk"} {
        lappend apb_units [unit_of $inst]
    } else {
        lappend core_units [unit_of $inst]
    }
}

set band_dbu    [expr {round($band * $dbu)}]
set core_chains [expr {$chain_count - 1}]
set by_x [lsort -integer -index 0 [lmap unit $core_units { list [lindex [location [lindex $unit 0]] 0] $unit }]]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend chains [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
}
lappend chains $apb_units

# ----------------------------------------------------------------------------
#  Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The port was tied low in the RTL. Its driver, a tie cell or a buffer behind
# one, is taken off, and a tie cell left without loads goes too.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set tie ""
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match TIE* $master]} {
                set tie $driver
            } elseif {[string match BUF* $master]} {
                set input [$driver findITerm A]
                set tie_net [$input getNet]
                $input disconnect
                $input connect $net
                foreach other [$tie_net getITerms] {
                    if {[string match TIE* [[[$other getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                        odb::dbInst_destroy [$other getInst]
                    }
                }
                return
            } else {
                error "scan_stitch: $name is driven by $master, not by a tie"
            }
        }
        $bterm disconnect
    }
    $bterm connect $net
    if {$tie ne "" && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
    }
}

# The interface holds every scan output low outside scan mode, as the RTL
# ties them. A chain ends on a data register without reset, which would show
# its power-up state on the port, so each output passes an AND gate with
# scan_mode. Each scan input passes one too. Outside scan mode no chain's
# first or last flop then reaches a port, so none of them is a port register
# of the functional mode, whose clock arrival sign-off holds to the mean of
# the others.
proc scan_mode_gate {name net port_name} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_MODE_GATE)] ${name}_gate]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    set out [odb::dbNet_create $block ${name}_gated]
    [$gate findITerm Y] connect $out
    set port [[$block findBTerm $port_name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$port xMin], [$core xMin]), [$core xMax] - 2 * $::dbu)}]
    set y [expr {min(max([$port yMin], [$core yMin]), [$core yMax] - 2 * $::dbu)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $out
}

set record [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $record [format "%-6s %-8s %7s  %s" chain clock flops "first / last"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [edge_order [lindex $chains $chain]] falling rising
    set order [concat [chain_order $falling $band_dbu] [chain_order $rising $band_dbu]]
    if {![llength $order]} {
        error "scan_stitch: chain $chain has no flops"
    }
    set net [scan_mode_gate scan_in_$chain [port_net "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    drive_port "scan_out\[$chain\]" [scan_mode_gate scan_out_$chain $net "scan_out\[$chain\]"]
    set clock [lindex [dict get $clock_of [lindex $order 0]] 0]
    puts $record [format "%-6d %-8s %7d  %s / %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $record
global_connect

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
