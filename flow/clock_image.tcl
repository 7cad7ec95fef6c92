# ============================================================================
#  clock_image.tcl                 Picture of the clock trunk over the floorplan
# ============================================================================

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $::env(DEF)

# The SRAMs and the routed wires of the tree's trunk (gate to taps) and of
# the taps' nets to their clusters, each in a colour of its own, over the
# cells; the signal and supply wires are left out.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Clock" visible false
select -type Net -name {clkown*_t*_clk} -highlight 0
select -type Net -name {clkown*_tap_clk} -highlight 1
select -type Inst -name {clkown*_t*} -highlight 2
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution $resolution $::env(IMAGE)
exit
