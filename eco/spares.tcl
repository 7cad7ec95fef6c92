# ============================================================================
#  spares.tcl                      Spare cell groups of the second stepping
# ============================================================================

# Sourced by the placement stage once the changed cells have their places,
# with the database loaded and the incremental global route open.

set spare_mix {
    INVx1_ASAP7_75t_L   inv1  2
    INVx3_ASAP7_75t_L   inv3  1
    BUFx2_ASAP7_75t_L   buf2  2
    BUFx4f_ASAP7_75t_L  buf4  1
    NAND2x1_ASAP7_75t_L nand2 2
    NOR2x1_ASAP7_75t_L  nor2  2
    AND2x2_ASAP7_75t_L  and2  5
    OR2x2_ASAP7_75t_L   or2   2
    XOR2x1_ASAP7_75t_L  xor2  1
    XNOR2x1_ASAP7_75t_L xnor2 1
    AO22x1_ASAP7_75t_L  ao22  1
    AOI21x1_ASAP7_75t_L aoi21 1
    OAI21x1_ASAP7_75t_L oai21 1
    AOI22x1_ASAP7_75t_L aoi22 1
    OAI22x1_ASAP7_75t_L oai22 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
#  Free sites
# ----------------------------------------------------------------------------

# Free runs of sites, row by row, as {x_min x_max y orient}
proc free_runs {block} {
    set row_ys {}
    foreach row [$block getRows] {
        lappend row_ys [[$row getBBox] yMin]
    }
    set row_ys [lsort -integer -unique $row_ys]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]

    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set taken {}
    foreach box $boxes {
        if {[$box yMax] - [$box yMin] <= $height} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
            continue
        }
        foreach y $row_ys {
            if {$y + $height > [$box yMin] && $y < [$box yMax]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set runs {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y   [$box yMin]
        set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set x [$box xMin]
        foreach item [concat [lsort -integer -index 0 $busy] [list [list [$box xMax] [$box xMax]]]] {
            lassign $item x_min x_max
            set x_min [expr {min($x_min, [$box xMax])}]
            if {$x_min > $x} {
                lappend runs [list $x $x_min $y [$row getOrient]]
            }
            set x [expr {max($x, $x_max)}]
        }
    }
    return $runs
}

# ----------------------------------------------------------------------------
#  Group centres
# ----------------------------------------------------------------------------

proc free_length_near {runs x y reach min_run} {
    set length 0
    foreach run $runs {
        lassign $run x_min x_max row_y
        if {abs($row_y - $y) > $reach || $x_max - $x_min < $min_run} continue
        set low  [expr {max($x_min, $x - $reach)}]
        set high [expr {min($x_max, $x + $reach)}]
        if {$high > $low} {
            incr length [expr {$high - $low}]
        }
    }
    return $length
}

proc nearest_centre {centres x y} {
    set best -1
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
#  Placement of one cell
# ----------------------------------------------------------------------------

# Takes the free place nearest to the centre that holds the cell, and splits
# its run. Returns the new run list and the place {x y orient}.
proc take_place {runs width site cx cy} {
    set best_index -1
    set best_cost  0
    set best_x     0
    set index 0
    foreach run $runs {
        lassign $run x_min x_max y orient
        if {$x_max - $x_min >= $width} {
            set x [expr {$cx - $width / 2}]
            set x [expr {max($x_min, min($x, $x_max - $width))}]
            set x [expr {$x_min + (($x - $x_min) / $site) * $site}]
            set cost [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
            if {$best_index < 0 || $cost < $best_cost} {
                set best_index $index
                set best_cost  $cost
                set best_x     $x
            }
        }
        incr index
    }
    if {$best_index < 0} {
        error "spares: no free place for a cell of [expr {$width}] dbu near ($cx, $cy)"
    }
    lassign [lindex $runs $best_index] x_min x_max y orient
    set pieces {}
    if {$best_x - $x_min > 0} {
        lappend pieces [list $x_min $best_x $y $orient]
    }
    if {$x_max - ($best_x + $width) > 0} {
        lappend pieces [list [expr {$best_x + $width}] $x_max $y $orient]
    }
    set runs [lreplace $runs $best_index $best_index {*}$pieces]
    return [list $runs [list $best_x $y $orient]]
}

# ----------------------------------------------------------------------------
#  Spare groups
# ----------------------------------------------------------------------------

proc place_spares {pitch_um reach_um min_free_um register_reach_um report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set db    [ord::get_db]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]

    foreach filler [$block getInsts] {
        if {[[$filler getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $filler
        }
    }
    set runs [free_runs $block]
    set min_run [expr {2 * $dbu}]
    set runs [lmap run $runs {
        lassign $run x_min x_max
        expr {$x_max - $x_min >= $min_run ? $run : [continue]}
    }]

    # Grid centres with free sites near them
    set core    [$block getCoreArea]
    set pitch   [expr {round($pitch_um * $dbu)}]
    set reach   [expr {round($reach_um * $dbu)}]
    set centres {}
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
            if {[free_length_near $runs $x $y $reach $min_run] >= $min_free_um * $dbu} {
                lappend centres [list $x $y grid]
            }
        }
    }
    set grid_count [llength $centres]

    # A register out of reach of every group takes a group of its own.
    set limit [expr {round($register_reach_um * $dbu)}]
    set registers [lsort [lmap inst [$block getInsts] {
        set master [$inst getMaster]
        expr {[$master isSequential] && ![string match ICG* [$master getName]] ? [$inst getName] : [continue]}
    }]]
    foreach name $registers {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        if {[nearest_centre $centres $x $y] > $limit} {
            lappend centres [list $x $y register]
        }
    }

    # Cells of each group on the free sites nearest to its centre
    set out [open $report w]
    puts $out [format "%-10s %9s %9s %-9s %5s %7s" group x_um y_um source cells span_um]
    set total 0
    set group 0
    foreach centre $centres {
        lassign $centre cx cy source
        set prefix [format "spare_g%02d" $group]
        set near [lmap run $runs {
            lassign $run x_min x_max y
            expr {abs($y - $cy) <= 4 * $reach && $x_max > $cx - 4 * $reach && $x_min < $cx + 4 * $reach ? $run : [continue]}
        }]
        set far [lmap run $runs {
            lassign $run x_min x_max y
            expr {abs($y - $cy) <= 4 * $reach && $x_max > $cx - 4 * $reach && $x_min < $cx + 4 * $reach ? [continue] : $run}
        }]

        set members {}
        set cells [list $::spare_tie tie 1]
        lappend cells {*}$::spare_mix
        foreach {master_name kind count} $cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name in the libraries"
            }
            for {set k 0} {$k < $count} {incr k} {
                set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$k"}]
                lassign [take_place $near [$master getWidth] $site $cx $cy] near place
                lassign $place x y orient
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend members $inst
            }
        }
        set runs [concat $far $near]

        # Every input of the group, the tie's own aside, on the tie
        set tie [lindex $members 0]
        set net [odb::dbNet_create $block "${prefix}_tie_net"]
        [$tie findITerm L] connect $net
        foreach inst [lrange $members 1 end] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
        foreach inst $members {
            $inst setDoNotTouch 1
        }
        $net setDoNotTouch 1

        set x_low 1e12; set x_high -1e12; set y_low 1e12; set y_high -1e12
        foreach inst $members {
            set box [$inst getBBox]
            set x_low  [expr {min($x_low,  [$box xMin])}]
            set x_high [expr {max($x_high, [$box xMax])}]
            set y_low  [expr {min($y_low,  [$box yMin])}]
            set y_high [expr {max($y_high, [$box yMax])}]
        }
        set span [expr {(($x_high - $x_low) + ($y_high - $y_low)) / double($dbu)}]
        puts $out [format "%-10s %9.2f %9.2f %-9s %5d %7.2f" $prefix \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $source [llength $members] $span]
        incr total [llength $members]
        incr group
    }
    puts $out ""
    puts $out "groups     $group ($grid_count on the grid, [expr {$group - $grid_count}] for registers out of reach)"
    puts $out "cells      $total ($group ties)"
    close $out
    puts "spares: $group groups ($grid_count on the grid), $total cells with their ties"
    return $total
}
