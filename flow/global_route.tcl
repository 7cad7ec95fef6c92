# ============================================================================
#  global_route.tcl                Global route for judgement
# ============================================================================

source [file dirname [info script]]/setup.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GROUTE_ADJUSTMENT)

# The clock nets have no tree yet, and one route across all their sinks would
# say nothing of the layout, so nets above the fanout limit are left out.
global_route -allow_congestion -verbose \
    -skip_large_fanout_nets $::env(GROUTE_SKIP_FANOUT) \
    -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt

write_db $::env(OUT_DB)

# ----------------------------------------------------------------------------
#  Congestion map
# ----------------------------------------------------------------------------

# Capacity and usage of every gcell by layer, for the congestion picture,
# since the viewer can't read this database.
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set map [open [file rootname $::env(OUT_DB)].congestion w]
puts $map "x $grid_x"
puts $map "y $grid_y"
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        set values {}
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            lappend values [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
        }
        puts $map "$name $i $values"
    }
}
close $map

# ----------------------------------------------------------------------------
#  Overflow by region
# ----------------------------------------------------------------------------

# Regions follow the macro array: columns and the strips between them across,
# the north band, the array, the band between the array and the reorder row,
# and the reorder row up the die.
proc merged_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

set x_spans {}
set y_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend x_spans [list [$box xMin] [$box xMax]]
        lappend y_spans [list [$box yMin] [$box yMax]]
    }
}
set columns [merged_spans $x_spans]
set levels  [merged_spans $y_spans]

set x_names {west}
for {set index 0} {$index < [llength $columns]} {incr index} {
    lappend x_names "column_$index"
    if {$index < [llength $columns] - 1} {
        lappend x_names [expr {$index == 1 ? "back_gap" : "channel_[expr {$index / 2}]"}]
    }
}
lappend x_names east
set y_names {south}
for {set index 0} {$index < [llength $levels]} {incr index} {
    lappend y_names [expr {$index == 0 ? "reorder_row" : "array"}]
    if {$index < [llength $levels] - 1} {
        lappend y_names [expr {$index == 0 ? "south_band" : "row_gap"}]
    }
}
lappend y_names north_band

proc band {value spans} {
    set index 0
    foreach span $spans {
        lassign $span low high
        if {$value < $low} {
            return $index
        }
        incr index
        if {$value < $high} {
            return $index
        }
        incr index
    }
    return $index
}

set grid     [$block getGCellGrid]
set grid_x   [$grid getGridX]
set grid_y   [$grid getGridY]
set die      [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL"}]
}

# Each region sums its gcells, those with overflow, capacity, usage and the
# overflow across and up the die.
set totals {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
    set x_name [lindex $x_names [band $x $columns]]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
        set region "[lindex $y_names [band $y $levels]]/$x_name"
        set capacity   0.0
        set usage      0.0
        set horizontal 0.0
        set vertical   0.0
        foreach {layer across} $layers {
            set layer_capacity [$grid getCapacity $layer $i $j]
            set layer_usage    [$grid getUsage $layer $i $j]
            set capacity [expr {$capacity + $layer_capacity}]
            set usage    [expr {$usage + $layer_usage}]
            set excess   [expr {max(0.0, $layer_usage - $layer_capacity)}]
            if {$across} {
                set horizontal [expr {$horizontal + $excess}]
            } else {
                set vertical [expr {$vertical + $excess}]
            }
        }
        set full [expr {$horizontal + $vertical > 0}]
        set entry [expr {[dict exists $totals $region] ? [dict get $totals $region] : {0 0 0 0 0 0}}]
        dict set totals $region [lmap total $entry value [list 1 $full $capacity $usage $horizontal $vertical] {
            expr {$total + $value}
        }]
    }
}

set record [open $::env(REPORT_DIR)/global_route_regions.rpt w]
puts $record [format "%-22s %8s %10s %8s %10s %10s" region gcells overflowed demand% horizontal vertical]
set all {0 0 0 0 0 0}
foreach region [lsort [dict keys $totals]] {
    lassign [dict get $totals $region] cells full capacity usage horizontal vertical
    puts $record [format "%-22s %8d %10d %8.1f %10.0f %10.0f" $region $cells $full \
        [expr {$capacity ? 100.0 * $usage / $capacity : 0.0}] $horizontal $vertical]
    set all [lmap total $all value [dict get $totals $region] { expr {$total + $value} }]
}
lassign $all cells full capacity usage horizontal vertical
puts $record [format "%-22s %8d %10d %8.1f %10.0f %10.0f" total $cells $full \
    [expr {100.0 * $usage / $capacity}] $horizontal $vertical]
close $record

set parasitics -global_routing
source [file dirname [info script]]/reports.tcl
