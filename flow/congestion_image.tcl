# ============================================================================
#  congestion_image.tcl            Congestion heat map from a gcell dump
# ============================================================================

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
#  Gcell grid
# ----------------------------------------------------------------------------

# The usage of a gcell counts the tracks that obstructions take, so over a
# macro M2 and M4 always read full. One layer is drawn, M6 by default, which
# alone carries wires across the macro columns.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
}
set map [open $::env(CONGESTION_MAP)]
gets $map line
set grid_x [lrange $line 1 end]
gets $map line
set grid_y [lrange $line 1 end]
$grid addGridPatternX 0 [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
$grid addGridPatternY 0 [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
while {[gets $map line] >= 0} {
    set layer [$tech findLayer [lindex $line 0]]
    set i [lindex $line 1]
    set j 0
    foreach {capacity usage} [lrange $line 2 end] {
        $grid setCapacity $layer $i $j $capacity
        $grid setUsage    $layer $i $j $usage
        incr j
    }
}
close $map

# ----------------------------------------------------------------------------
#  Picture
# ----------------------------------------------------------------------------

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Layer $::env(CONGESTION_LAYER)
gui::set_heatmap Routing ShowLegend 1
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution 0.25 $::env(IMAGE)
exit
