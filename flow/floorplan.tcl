# ============================================================================
#  floorplan.tcl                   Outline, macro array, pins and taps
# ============================================================================

# SRAM instances by path. The names of the units are not final, so they are
# found by these patterns: accumulator and reorder banks by their unit, stripe
# buffers by the drive index in their path.
set sram_master        fakeram7_64x256
set accumulator_match  *parity*
set reorder_match      *playback*
set drive_index_regexp {\\?\[(\d+)\\?\]}

source [file dirname [info script]]/setup.tcl

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------

set site_width  0.054
set row_height  0.27

set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was fixed at RTL freeze from the frozen netlist at the starting
# utilization. Without it, as for a trial netlist, the outline follows the
# netlist's area.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width  [snap $::env(CORE_WIDTH) $site_width]
    set core_height [snap $::env(CORE_HEIGHT) $row_height]
} else {
    set core_width  [snap [expr {sqrt($core_area / $aspect)}] $site_width]
    set core_height [snap [expr {$core_width * $aspect}] $row_height]
}

# The margin is a whole number of rows and sites, and a multiple of the
# M4 track pitch, so that rows, tracks and macro pins share one grid.
set margin     2.16
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
#  Macro array
# ----------------------------------------------------------------------------

set accumulators {}
set reorders     {}
set buffers      {}
foreach inst $srams {
    set name [$inst getName]
    if {[string match $accumulator_match $name]} {
        lappend accumulators [list $name $name]
    } elseif {[string match $reorder_match $name]} {
        lappend reorders [list $name $name]
    } elseif {[regexp $drive_index_regexp $name -> index]} {
        lappend buffers [list $index $name]
    } else {
        error "floorplan: SRAM $name is neither a bank nor a stripe buffer with a drive index"
    }
}
set accumulators [lsort -dictionary -index 0 $accumulators]
set reorders     [lsort -dictionary -index 0 $reorders]
set buffers      [lsort -integer    -index 0 $buffers]
if {[llength $accumulators] != 4 || [llength $reorders] != 4 || [llength $buffers] % 4} {
    error "floorplan: expected 4 accumulator banks, 4 reorder banks and stripe buffers in fours,\
           found [llength $accumulators], [llength $reorders] and [llength $buffers]"
}

set sram_width  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

# Two mirrored pairs of columns. Each pair turns its pin edges towards the
# channel between its columns, and the two pairs stand back to back.
set west_strip $::env(WEST_STRIP)
set channel    $::env(CHANNEL_WIDTH)
set back_gap   $::env(BACK_GAP)
set column_x {}
set x [expr {$margin + $west_strip}]
foreach step [list $channel $back_gap $channel 0] {
    set x [snap $x $site_width]
    lappend column_x $x
    set x [expr {$x + $sram_width + $step}]
}
set column_orient {MY R0 MY R0}
set east_strip [expr {$margin + $core_width - $x}]
puts [format "floorplan: columns at %s um, east strip %.2f um" $column_x $east_strip]

# An outline from the area alone can be too narrow for the array, as with
# fewer drives. The run stops then, with the aspect and the utilization that
# would fit, since either one is a target.
if {$east_strip < $::env(EAST_STRIP)} {
    set width [expr {$x - $margin + $::env(EAST_STRIP)}]
    error [format "floorplan: the core is %.1f um wide and the array with its strips needs %.1f um;\
        that takes an aspect of %.2f at %s%% or a utilization of %.1f%% at %s" \
        $core_width $width [expr {$core_area / $width / $width}] $::env(CORE_UTILIZATION) \
        [expr {100.0 * ($cell_area + $macro_area) / ($width * $width * $aspect)}] $aspect]
}

# Macro corners stand on the 48 nm grid of the M4 tracks, which the SRAM
# height keeps, so every pin lies on a track. Stripe buffers fill the columns
# in drive order from the north, so that the eight queues of an egress group
# face one channel, with the accumulator row below them. The
# reorder row lies flush with the south edge.
set track_y       0.048
set buffer_rows   [expr {[llength $buffers] / 4}]
set array_rows    [expr {$buffer_rows + 1}]
set row_pitch     [expr {$sram_height + [snap $::env(ARRAY_ROW_GAP) $track_y]}]
set array_height  [expr {$array_rows * $row_pitch - ($row_pitch - $sram_height)}]
set spare [expr {$core_height - $array_height - $sram_height}]
set north_band [expr {$::env(NORTH_BAND_SHARE) * $spare}]
set array_top  [snap_down [expr {$margin + $core_height - $north_band}] $track_y]
set row_y {}
for {set row 0} {$row < $array_rows} {incr row} {
    lappend row_y [expr {$array_top - $row * $row_pitch - $sram_height}]
}
set reorder_y $margin
puts [format "floorplan: north band %.2f um, south band %.2f um" \
    [expr {$margin + $core_height - $array_top}] \
    [expr {[lindex $row_y end] - $reorder_y - $sram_height}]]

proc place_sram {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

foreach entry $buffers {
    lassign $entry index name
    set column [expr {$index / $buffer_rows}]
    set row    [expr {$index % $buffer_rows}]
    place_sram $name [lindex $column_x $column] [lindex $row_y $row] [lindex $column_orient $column]
}
foreach entry $accumulators column {0 1 2 3} {
    place_sram [lindex $entry 1] [lindex $column_x $column] [lindex $row_y end] [lindex $column_orient $column]
}
foreach entry $reorders column {0 1 2 3} {
    place_sram [lindex $entry 1] [lindex $column_x $column] $reorder_y [lindex $column_orient $column]
}

# ----------------------------------------------------------------------------
#  Keep-outs
# ----------------------------------------------------------------------------

# The gap between the backs of the two pairs carries wires only, so its rows
# are cut away before the taps go in. The halos keep cells off the macros.
proc cut_rows {left right bottom top} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        set name    [$row getName]
        set site    [$row getSite]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] x y
        set end [expr {$x + [$row getSiteCount] * $spacing}]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $x) / $spacing}]
        set east_x     [expr {$x + (($right - $x + $spacing - 1) / $spacing) * $spacing}]
        set east_sites [expr {($end - $east_x) / $spacing}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
        }
    }
}

set back_left  [expr {round(([lindex $column_x 1] + $sram_width) * $dbu)}]
set back_right [expr {round([lindex $column_x 2] * $dbu)}]
cut_rows $back_left $back_right [expr {round($reorder_y * $dbu)}] [expr {round($array_top * $dbu)}]

# ----------------------------------------------------------------------------
#  Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Ingest and playback on the west, egress and completions on the east, the
# rest at the middle of the north edge. The clock enters midway up the west.
proc edge {side low high} {
    global die_width die_height
    set length [expr {$side in {left right} ? $die_height : $die_width}]
    format "%s:%.3f-%.3f" $side [expr {$low * $length}] [expr {$high * $length}]
}

set_io_pin_constraint -region [edge left  0.55 0.98] -pin_names [ports {ing_*}]
set_io_pin_constraint -region [edge left  0.02 0.40] -pin_names [ports {pb_*}]
set_io_pin_constraint -region [edge right 0.52 0.98] -pin_names [ports {egr0_* egr1_*}]
set_io_pin_constraint -region [edge right 0.02 0.48] -pin_names [ports {cpl0_* cpl1_*}]
set_io_pin_constraint -region [edge top   0.25 0.75] -pin_names [ports {rdq_* apb_* core_rst_n scan_*}]

place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
#  Save
# ----------------------------------------------------------------------------

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
