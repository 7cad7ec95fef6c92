# ============================================================================
#  clock_trunk.tcl                 Fixed clock trunk with regional taps
# ============================================================================

# ----------------------------------------------------------------------------
#  Leaf gates split by place
# ----------------------------------------------------------------------------

# With taps by region, the tree builder does not balance a leaf gate against
# the registers beside it, and a gate whose registers lay far apart had a
# tree of its own, up to 100 ps later than the rest. Such a gate gets a copy,
# on the same enables, for each square of CLOCK_GATE_SPAN that holds its
# registers, so that every gate is a local sink of its tap.
set gate_span [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]

proc patch_of {x y} {
    list [expr {($x - [$::core xMin]) / $::gate_span}] [expr {($y - [$::core yMin]) / $::gate_span}]
}

set split_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $branch_gates} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set groups {}
    foreach iterm [loads $gated] {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [patch_of $x $y] $iterm
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set largest ""
    dict for {patch members} $groups {
        if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
            set largest $patch
        }
    }
    dict for {patch members} $groups {
        if {$patch eq $largest} {
            continue
        }
        set name "[$inst getName]_p[join $patch _]"
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $clone setPlacementStatus PLACED
        incr gate_copies
    }
    incr split_gates
}
global_connect
puts "clock_tree: $split_gates leaf gates split, $gate_copies copies added"

# ----------------------------------------------------------------------------
#  Trunk
# ----------------------------------------------------------------------------

# Each branch gate drives an H-tree of fixed buffers from the core centre to
# one tap in each of CLOCK_TAP_COLUMNS by CLOCK_TAP_ROWS regions, and the tree
# builder makes only the local trees below the taps. Every tap then sits
# behind the same buffers and the same length of wire, whatever the
# placement, and a branch with no sinks in a region gets no tap there.
set tap_columns  $::env(CLOCK_TAP_COLUMNS)
set tap_rows     $::env(CLOCK_TAP_ROWS)
set trunk_buffer [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_buffer   [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]

# Clock cells in a gap between macro rows or in a macro's halo are fed by
# the few straps there, so trunk cells are kept out of both.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - round(1.0 * $dbu)}] [expr {[$box yMin] - round(5.0 * $dbu)}] \
                           [expr {[$box xMax] + round(1.0 * $dbu)}] [expr {[$box yMax] + round(5.0 * $dbu)}]]
}

proc clear_spot {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {($x - $x0 < $x1 - $x) ? $x0 - 2 * $::dbu : $x1 + 2 * $::dbu}]
        }
    }
    return [list $x $y]
}

# Trunk cells are set on the row and site grid and held FIRM, so that
# legalization moves the logic around them and not the trunk. Each branch's
# cells stand a few rows apart from the other branches' at the same node.
proc add_clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    lassign [clear_spot $x $y] x y
    set core [$block getCoreArea]
    set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
    set y [expr {$y + $::branch_index * 4 * $::row_height}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $::row_height) * $::row_height}]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y == $y} {
            $inst setOrient [$row getOrient]
            break
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    lappend ::trunk_cells $inst
    return $output_net
}

# Splits a region into four, or in two where only one side is still to be
# split, down to the tap regions. Returns the tap nets made below it.
proc build_trunk {prefix input_net sinks x0 y0 x1 y1 columns rows} {
    if {![llength $sinks]} {
        return {}
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$columns == 1 && $rows == 1} {
        set tap_net [add_clock_buffer ${prefix} $::tap_buffer $x $y $input_net]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $tap_net
        }
        return [list $tap_net]
    }
    set net [add_clock_buffer ${prefix} $::trunk_buffer $x $y $input_net]
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    if {$columns > 1} {
        set xs [list $x0 $x $x1]
    }
    if {$rows > 1} {
        set ys [list $y0 $y $y1]
    }
    set parts {}
    foreach iterm $sinks {
        lassign [pin_center $iterm] pin_x pin_y
        dict lappend parts [list [expr {$columns > 1 && $pin_x >= $x}] [expr {$rows > 1 && $pin_y >= $y}]] $iterm
    }
    set made {}
    dict for {part members} [lsort -stride 2 -index 0 $parts] {
        lassign $part column row
        lappend made {*}[build_trunk ${prefix}_${column}${row} $net $members \
            [lindex $xs $column] [lindex $ys $row] [lindex $xs [expr {$column + 1}]] [lindex $ys [expr {$row + 1}]] \
            [expr {max($columns / 2, 1)}] [expr {max($rows / 2, 1)}]]
    }
    return $made
}

# The gate's own net only crosses to a first buffer beside it, which drives
# the wire to the centre.
set trunk_cells {}
set tap_nets {}
set branch_index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $branch_gates] {
    set gate_net [[$gate findITerm GCLK] getNet]
    set sinks [loads $gate_net]
    lassign [$gate getLocation] gate_x gate_y
    set feed [add_clock_buffer clock_trunk${branch_index} $trunk_buffer [expr {$gate_x + 6 * $dbu}] [expr {$gate_y - 8 * $row_height}] $gate_net]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set made [build_trunk clock_trunk${branch_index}_h $feed $sinks \
        [$core xMin] [$core yMin] [$core xMax] [$core yMax] $tap_columns $tap_rows]
    puts "clock_tree: [$gate getName] drives [llength $made] taps of [llength $sinks] sinks"
    set tap_nets [concat $tap_nets $made]
    incr branch_index
}
global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
puts "clock_tree: [llength $trunk_cells] trunk and tap buffers, [llength $tap_nets] taps"

# ----------------------------------------------------------------------------
#  Nets for the tree builder
# ----------------------------------------------------------------------------

set tree_nets {}
foreach net $tap_nets {
    lappend tree_nets [$net getName]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend tree_nets [$gated getName]
            }
        }
    }
}
