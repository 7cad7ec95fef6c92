# ============================================================================
#  pins.tcl                        Playback pins to the south edge
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

set pin_layer  [[ord::get_db_tech] findLayer $::env(PB_PIN_LAYER)]
set pin_tracks $::env(PB_PIN_TRACKS)
set die        [$block getDieArea]
set core       [$block getCoreArea]

# ----------------------------------------------------------------------------
#  Playback ports
# ----------------------------------------------------------------------------

# The base has them on the west edge. They keep that order, turned round the
# south-west corner, so the pin that was lowest is nearest the corner.
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match pb_* $name]} continue
    set box [$bterm getBBox]
    if {[$box xMin] != [$die xMin]} {
        error "pins: $name is not on the west edge of the base"
    }
    if {$name ne "pb_tready"} {
        lappend ports [list [$box yMin] $name]
    }
}
set ports [lsort -integer -index 0 $ports]

# pb_tready drives the load enable of the whole playback register slice,
# whose logic lies in the west strip above the output registers, so it takes
# the corner, straight below that logic.
set order [linsert [lmap entry $ports {lindex $entry 1}] 0 pb_tready]

# ----------------------------------------------------------------------------
#  South edge
# ----------------------------------------------------------------------------

# Pins stand on every Nth track of the layer from the core's west edge, and
# must end within the west half of the die.
set grid   [$block findTrackGrid $pin_layer]
set tracks {}
foreach x [$grid getGridX] {
    if {$x >= [$core xMin]} {
        lappend tracks $x
    }
}
set last [expr {([llength $order] - 1) * $pin_tracks}]
if {$last >= [llength $tracks] || [lindex $tracks $last] > ([$die xMin] + [$die xMax]) / 2} {
    error "pins: [llength $order] pins every $pin_tracks tracks do not fit\
           the west half of the south edge"
}

set index 0
foreach name $order {
    set x [expr {double([lindex $tracks $index]) / $dbu}]
    place_pin -pin_name $name -layer [$pin_layer getName] -location [list $x 0] \
        -force_to_die_boundary
    incr index $pin_tracks
}
puts [format "pins: %d playback pins on %s from x = %.3f to %.3f um" [llength $order] \
    [$pin_layer getName] [expr {double([lindex $tracks 0]) / $dbu}] [expr {double([lindex $tracks $last]) / $dbu}]]

# ----------------------------------------------------------------------------
#  Old wires
# ----------------------------------------------------------------------------

# The wires still end at the west edge, so they go, and the router joins the
# new pins.
foreach name $order {
    set wire [[[$block findBTerm $name] getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
