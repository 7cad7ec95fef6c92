# ============================================================================
#  power_grid.tcl                  Rails, straps, mesh and SRAM grids
# ============================================================================

source [file dirname [info script]]/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
#  Core grid
# ----------------------------------------------------------------------------

# Cells in the gaps between macro rows reach the grid only through the M6
# straps that cross the gap. The M6 pitch is a fifth of the macro row pitch,
# with its pair of straps in the middle of every gap, so that both nets
# cross each gap.
set gap_centres {}
set sram_boxes  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_boxes [$inst getBBox]
    }
}
foreach lower $sram_boxes {
    foreach upper $sram_boxes {
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {[$upper xMin] == [$lower xMin] && $gap > 0 && $gap < 6 * $dbu} {
            lappend gap_centres [expr {([$upper yMin] + [$lower yMax]) / 2}]
        }
    }
}
set gap_centres [lsort -integer -unique $gap_centres]
if {[llength $gap_centres] < 2} {
    error "power_grid: found [llength $gap_centres] gaps between macro rows, expected several"
}
set m6_pair      [expr {0.288 + 0.096 + 0.288}]
set macro_pitch  [expr {double([lindex $gap_centres 1] - [lindex $gap_centres 0]) / $dbu}]
set m6_pitch     [expr {$macro_pitch / 5}]
set core_bottom  [[$block getCoreArea] yMin]
set first_gap    [expr {double([lindex $gap_centres 0] - $core_bottom) / $dbu}]
set m6_offset    [expr {fmod($first_gap - $m6_pair / 2, $m6_pitch)}]
puts [format "power_grid: M6 pitch %.3f um, offset %.3f um, gaps at %s" $m6_pitch $m6_offset \
    [lmap centre $gap_centres {format %.2f [expr {double($centre) / $dbu}]}]]

# Rails on M1 and M2 along the rows, upright M5 straps that pick them up,
# then M6 and M7 straps and an M8 and M9 mesh, which no signal uses. The
# mesh straps are at their widest and twice as dense as the M7 ones, because
# they spread each bump's current and M9 has 0.4 ohm a square.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 10.8 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Closer cuts break the spacing rules of V6 and V8 at sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
#  SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are M4 stripes across the macro. Upright M5 straps cross
# them and reach the core grid's M6. The straps keep 2 um off both side
# edges, so the M4 signal pins stay free whichever way the macro faces.
# The grid has no halo. With one, the core's M5 straps stopped 1 um short of
# each macro, and the rows in that band of every gap fed their cells along
# the M2 rails alone, from the channels, which dropped 7% at the clock
# buffers there.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.0 -pitch 4.0 -offset 2.0 -number_of_straps 7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
#  Gap straps
# ----------------------------------------------------------------------------

# A gap row takes its current through the core's M5 straps in the gap, one
# pair every 5.4 um, and the channel rows beside each end of a gap feed the
# tree buffers that the tree builder stacks there (3.1% of drop at those
# places in runs b11 and b20). Each gap, and the channel for 8 um beside each
# end of it, short of the next macro, and 6 um above and below, gets a second
# pair of M5 straps midway between the core's pairs, with the same vias and
# via patches down to the rails and up to the M6 pair.
set regions {}
foreach lower $sram_boxes {
    foreach upper $sram_boxes {
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {[$upper xMin] == [$lower xMin] && $gap > 0 && $gap < 6 * $dbu} {
            set bottom [$lower yMax]
            set top    [$upper yMin]
            lappend regions [list [$lower xMin] $bottom [$lower xMax] $top]
            set west [expr {[$lower xMin] - 8 * $dbu}]
            set east [expr {[$lower xMax] + 8 * $dbu}]
            foreach other $sram_boxes {
                if {[$other yMax] <= $bottom - 6 * $dbu || [$other yMin] >= $top + 6 * $dbu} {
                    continue
                }
                if {[$other xMax] <= [$lower xMin]} {
                    set west [expr {max($west, [$other xMax] + $dbu)}]
                }
                if {[$other xMin] >= [$lower xMax]} {
                    set east [expr {min($east, [$other xMin] - $dbu)}]
                }
            }
            lappend regions [list $west [expr {$bottom - 6 * $dbu}] [$lower xMin] [expr {$top + 6 * $dbu}]]
            lappend regions [list [$lower xMax] [expr {$bottom - 6 * $dbu}] $east [expr {$top + 6 * $dbu}]]
        }
    }
}

# Part of a box inside a region, both in x, or an empty list.
proc clip {box region} {
    lassign $box left bottom right top
    lassign $region x0 y0 x1 y1
    if {$left < $x0 || $right > $x1 || $top <= $y0 || $bottom >= $y1} {
        return {}
    }
    list $left [expr {max($bottom, $y0)}] $right [expr {min($top, $y1)}]
}

set shift [expr {round(2.7 * $dbu)}]
set added 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set straps {}
        set others {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps $box
            } elseif {[$box isVia] || [[$box getTechLayer] getName] in {M3 M4}} {
                lappend others $box
            }
        }
        foreach region $regions {
            foreach strap $straps {
                set piece [clip [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] $region]
                if {![llength $piece]} {
                    continue
                }
                lassign $piece left bottom right top
                if {![llength [clip [list [expr {$left + $shift}] $bottom [expr {$right + $shift}] $top] $region]]} {
                    continue
                }
                odb::dbSBox_create $swire [$strap getTechLayer] [expr {$left + $shift}] $bottom [expr {$right + $shift}] $top STRIPE
                foreach other $others {
                    if {[$other xMin] < $left || [$other xMax] > $right || [$other yMin] < $bottom || [$other yMax] > $top} {
                        continue
                    }
                    if {[$other isVia]} {
                        odb::dbSBox_create $swire [$other getBlockVia] \
                            [expr {([$other xMin] + [$other xMax]) / 2 + $shift}] [expr {([$other yMin] + [$other yMax]) / 2}] STRIPE
                    } else {
                        odb::dbSBox_create $swire [$other getTechLayer] [expr {[$other xMin] + $shift}] [$other yMin] \
                            [expr {[$other xMax] + $shift}] [$other yMax] STRIPE
                    }
                }
                incr added
            }
        }
    }
}
puts "power_grid: $added M5 strap pieces added in and beside [expr {[llength $regions] / 3}] gaps"

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
