# ============================================================================
#  image.tcl                       Layout picture from a DEF
# ============================================================================

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $::env(DEF)

# The whole die in one frame, without the supply nets
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution $resolution $::env(IMAGE)
exit
