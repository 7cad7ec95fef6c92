# ============================================================================
#  check_floorplan.tcl             Placed layout against the floorplan targets
# ============================================================================

set failures 0
set checks   0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

proc check {condition message} {
    global checks
    incr checks
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

proc examples {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange $items 0 3] {, }]"
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Targets of the specification
set target_utilization 63.0
set target_aspect      1.4
set target_chains      16
set signal_layers      {M1 M2 M3 M4 M5 M6 M7}

foreach name {LEF_FILES FLOORPLAN_DEF PLACED_DEF CORE_UTILIZATION CORE_ASPECT MACRO_HALO
              SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not given, so the checks can't run"
        exit 1
    }
}

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $::env(PLACED_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
#  Outline and utilization
# ----------------------------------------------------------------------------

check {$::env(CORE_UTILIZATION) == $target_utilization && $::env(CORE_ASPECT) == $target_aspect} \
    "flow set to $::env(CORE_UTILIZATION)% and an aspect of $::env(CORE_ASPECT), against $target_utilization% and $target_aspect"

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect      [expr {$core_height / $core_width}]
check {abs($aspect - $target_aspect) < 0.01} \
    [format "core %.2f x %.2f um, aspect %.3f against %s" $core_width $core_height $aspect $target_aspect]

set site_width 0.054
set row_height 0.27
set on_grid 1
foreach value [list [$core xMin] [$core xMax] [$die xMin] [$die xMax]] {
    if {$value % round($site_width * $dbu)} { set on_grid 0 }
}
foreach value [list [$core yMin] [$core yMax] [$die yMin] [$die yMax]] {
    if {$value % round($row_height * $dbu)} { set on_grid 0 }
}
check $on_grid "core and die on the site grid"

# The floorplan's utilization counts the synthesized cells and the macros,
# without taps, in the core. The floorplan DEF is read as text for it.
set area 0.0
set in_components 0
set def [open $::env(FLOORPLAN_DEF)]
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        if {[string match TAPCELL* $master_name]} {
            continue
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "floorplan DEF names $master_name, which no LEF holds"
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $def
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
check {abs($utilization - $target_utilization) <= 1.0} \
    [format "floorplan utilization %.1f%% against %s%%" $utilization $target_utilization]

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
check {[llength $macros] > 0} "[llength $macros] macros placed"

# Pins of the SRAM lie on its west edge, so R0 turns them west and MY east.
set bad_orient {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
}
check {![llength $bad_orient]} "macros in R0 or MY only[examples $bad_orient]"

# The pin edge faces a channel of rows: the strip just outside it lies in the
# core and in no other macro.
proc in_macro {x y} {
    global macros
    foreach inst $macros {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set blind {}
foreach inst $macros {
    set box [$inst getBBox]
    set step [expr {round(5.0 * $dbu)}]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $step : [$box xMin] - $step}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$core xMin] || $x >= [$core xMax] || [in_macro $x $y]} {
        lappend blind [$inst getName]
    }
}
check {![llength $blind]} "every macro's pin edge faces a channel[examples $blind]"

# ----------------------------------------------------------------------------
#  Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
}
set merged {}
foreach span [lsort -integer -index 0 $columns] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $span 1], [lindex $merged end 1])}]
    } else {
        lappend merged $span
    }
}
set array_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set array_top    [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]
set gap {}
if {[llength $merged] == 4} {
    set gap [list [lindex $merged 1 1] [lindex $merged 2 0]]
}
check {[llength $gap] == 2} "four macro columns, with the gap between the pairs at [lmap v $gap { microns $v }] um"

set keepouts {}
foreach macro $macros {
    set keep [$macro getBBox]
    lappend keepouts [list [expr {[$keep xMin] - $halo}] [expr {[$keep yMin] - $halo}] \
                           [expr {[$keep xMax] + $halo}] [expr {[$keep yMax] + $halo}] [$macro getName]]
}
if {[llength $gap] == 2} {
    lappend keepouts [list [lindex $gap 0] $array_bottom [lindex $gap 1] $array_top "the gap between the pairs"]
}

set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    set x_min [$box xMin]
    set y_min [$box yMin]
    set x_max [$box xMax]
    set y_max [$box yMax]
    foreach keepout $keepouts {
        lassign $keepout left bottom right top name
        if {$x_max > $left && $x_min < $right && $y_max > $bottom && $y_min < $top} {
            lappend intruders "[$inst getName] at $name"
            break
        }
    }
}
check {![llength $intruders]} "no cell in a halo or the gap between the pairs[examples $intruders]"

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

# Each group of ports lies on its edge and part of it. Parts are held by
# halves of the edge, or its middle for the clock and the north groups.
set die_width  [$die dx]
set die_height [$die dy]
set rules {
    ing_*       left   0.5  1.0
    pb_*        left   0.0  0.45
    core_clk    left   0.4  0.6
    egr*        right  0.5  1.0
    cpl*        right  0.0  0.5
    rdq_*       top    0.25 0.75
    apb_*       top    0.25 0.75
    core_rst_n  top    0.25 0.75
    scan_*      top    0.25 0.75
}

proc pin_place {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [[$box getTechLayer] getName]
            set tolerance 1000
            if {$x - [$die xMin] < $tolerance} {
                return [list left $x $y $layer]
            } elseif {[$die xMax] - $x < $tolerance} {
                return [list right $x $y $layer]
            } elseif {[$die yMax] - $y < $tolerance} {
                return [list top $x $y $layer]
            } elseif {$y - [$die yMin] < $tolerance} {
                return [list bottom $x $y $layer]
            }
            return [list inside $x $y $layer]
        }
    }
    return {}
}

set misplaced {}
set unruled   {}
set layers    {}
set count     0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr count
    set place [pin_place $bterm]
    if {![llength $place]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $place edge x y layer
    dict set layers $layer 1
    set ruled 0
    foreach {pattern side low high} $rules {
        if {![string match $pattern $name]} {
            continue
        }
        set ruled 1
        set share [expr {$side in {left right} ? double($y) / $die_height : double($x) / $die_width}]
        if {$edge ne $side || $share < $low || $share > $high} {
            lappend misplaced [format "%s on %s at %.2f" $name $edge $share]
        }
        break
    }
    if {!$ruled} {
        lappend unruled $name
    }
}
check {![llength $misplaced]} "$count pins on their edges[examples $misplaced]"
check {![llength $unruled]} "every pin has a side in the plan[examples $unruled]"

# ----------------------------------------------------------------------------
#  Routing layers
# ----------------------------------------------------------------------------

check {$::env(MIN_ROUTING_LAYER) in $signal_layers && $::env(MAX_ROUTING_LAYER) in $signal_layers} \
    "signal routing set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_pins [lmap layer [dict keys $layers] { expr {$layer in $signal_layers ? [continue] : $layer} }]
check {![llength $high_pins]} "pins on [lsort [dict keys $layers]] only"

set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $signal_layers && ![string match V* $layer]} {
            lappend high_wires "[$net getName] on $layer"
            break
        }
    }
}
check {![llength $high_wires]} "signal wires on M1 to M7 only[examples $high_wires]"

# ----------------------------------------------------------------------------
#  Scan chains
# ----------------------------------------------------------------------------

proc is_scan {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The clock port that reaches a pin, through buffers and clock gates. Every
# net on the way remembers the answer.
proc clock_of {iterm} {
    global clock_cache
    set net [$iterm getNet]
    set visited {}
    set clock ""
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set name [$net getName]
        if {[info exists clock_cache($name)]} {
            set clock $clock_cache($name)
            break
        }
        lappend visited $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set clock [[lindex $bterms 0] getName]
            break
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
            break
        }
        set net $next
    }
    foreach name $visited {
        set clock_cache($name) $clock
    }
    return $clock
}

# An AND gate whose other input comes from scan_mode, through repeaters,
# passes the chain in scan mode.
proc mode_gate {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {![string match AND2x* [[$inst getMaster] getName]] || $pin ni {A B}} {
        return 0
    }
    set net [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_mode"}]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [is_repeater [$driver getInst]]} {
                set next [[[$driver getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

# The scan inputs and ports that a net reaches, through repeaters and the
# scan_mode gates.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} {
            continue
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst] || [mode_gate $iterm]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_total 0
foreach inst $cells {
    if {[is_scan $inst]} {
        incr scan_total
    }
}

set on_chain {}
check {$::env(SCAN_CHAINS) == $target_chains} "flow set to $::env(SCAN_CHAINS) chains, against $target_chains"
set chain_count $target_chains
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan_in"
        continue
    }
    set clocks {}
    set length 0
    set last ""
    set loads [scan_loads [$input getNet]]
    set ended 0
    while {!$ended} {
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $ports] && [lsearch -exact [lmap port $ports { lindex $port 1 }] "scan_out\[$chain\]"] >= 0} {
            set ended 1
            break
        }
        if {[llength $flops] != 1} {
            lappend chain_faults "chain $chain breaks after $length flops with [llength $flops] scan loads"
            break
        }
        set flop [lindex $flops 0 1]
        if {[dict exists $on_chain $flop]} {
            lappend chain_faults "chain $chain loops at [$flop getName]"
            break
        }
        dict set on_chain $flop $chain
        dict set clocks [clock_of [$flop findITerm CLK]] 1
        incr length
        set last $flop
        set loads [scan_loads [[$flop findITerm QN] getNet]]
    }
    if {!$ended} {
        continue
    }
    set clock_names [dict keys $clocks]
    if {[llength $clock_names] != 1 || [lindex $clock_names 0] eq ""} {
        lappend chain_faults "chain $chain has clocks {$clock_names}"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage [$last getName]"
    }
    puts [format "      chain %2d: %5d flops on %s" $chain $length $clock_names]
}
check {![llength $chain_faults]} "$chain_count chains from scan_in to scan_out, one clock each[examples $chain_faults]"
check {[dict size $on_chain] == $scan_total && $scan_total > 0} \
    "[dict size $on_chain] of $scan_total scan flops on a chain"

set plain {}
foreach inst $cells {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
check {![llength $plain]} "no flop without scan[examples $plain]"

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
