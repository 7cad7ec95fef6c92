# ============================================================================
#  metal_image.tcl                 Picture of a metal fix over the floorplan
# ============================================================================

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $::env(DEF)

# The new and changed nets of the fix, and the spares it used, over the
# macros; the other wires and cells are left out.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Net -name {metal_*} -highlight 0
select -type Inst -name {spare_g*} -highlight 1
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] {
    if {![string match metal_* $name] && ![string match spare_g* $name]} {
        select -type Net -name $name -highlight 2
    }
}
close $file
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution $resolution $::env(IMAGE)
exit
