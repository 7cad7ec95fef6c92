# ============================================================================
#  clock_own.tcl                   Clock tree by floorplan, in fixed levels
# ============================================================================

# Sourced by clock_tree.tcl in place of the tree builder when CLOCK_OWN_TREE
# is 1. Each branch gate, and the APB clock port, drives a tree of its own:
#
#   leaf gates      each enable's clock gate is copied for each group of its
#                   registers within CLOCK_LEAF_SPAN, and sized by its load
#   leaf buffers    ungated registers in groups of up to CLOCK_LEAF_FANOUT
#                   within CLOCK_LEAF_SPAN, so that they stand one stage
#                   behind the clusters as the gated ones do
#   clusters        leaf gates and leaf buffers in groups of up to
#                   CLOCK_CLUSTER_FANOUT within CLOCK_CLUSTER_SPAN
#   taps            clusters in groups of up to CLOCK_TAP_FANOUT within
#                   CLOCK_TAP_SPAN
#   trunk           from the gate to the taps, cut top down by place, with
#                   up to CLOCK_NODE_FANOUT children a node, a driver of its
#                   own for each far child and repeaters on long wires
#   pads            delay buffers ahead of the taps that are reached early
#
# Every cell is fixed on a free site at its place, off the SRAMs, their
# halos and the row-less gap between the column pairs, and the logic is
# legalized around it. Groups are cut by place, so each level follows the
# registers, which stand in the strips, channels and gaps of the floorplan.

set own_leaf_buffer    [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set own_cluster_buffer [[ord::get_db] findMaster $::env(CLOCK_CLUSTER_BUFFER)]
set own_tap_buffer     [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set own_trunk_buffer   [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set own_root_buffer    [[ord::get_db] findMaster $root_buffer]
set own_wide_gate      [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set own_small_gate     [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach {name master} [list leaf $own_leaf_buffer cluster $own_cluster_buffer tap $own_tap_buffer trunk $own_trunk_buffer] {
    if {$master eq "NULL"} {
        error "clock_own: no library cell for the $name buffer"
    }
}

# ----------------------------------------------------------------------------
#  Free sites
# ----------------------------------------------------------------------------

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row segments by their lower edge, less the macros and their halos, for
# moving a buffer to the nearest free site. Beside a macro's side the tree
# keeps CLOCK_MACRO_CLEARANCE: the core grid's first M5 strap in a channel
# stands a few microns from the SRAM, and tree cells lined up against the
# SRAMs' sides dropped 4.5% there.
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set side  [expr {round(max($::env(MACRO_HALO), $::env(CLOCK_MACRO_CLEARANCE)) * $dbu)}]
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {[$box yMax] <= $my0 - $halo || [$box yMin] >= $my1 + $halo} {
            continue
        }
        set cut {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$x1 <= $mx0 - $side || $x0 >= $mx1 + $side} {
                lappend cut $piece
                continue
            }
            if {$x0 < $mx0 - $side} {
                lappend cut [list $x0 [expr {$mx0 - $side}]]
            }
            if {$x1 > $mx1 + $side} {
                lappend cut [list [expr {$mx1 + $side}] $x1]
            }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        dict lappend row_segments [$box yMin] $piece
    }
}
set row_levels [lsort -integer [dict keys $row_segments]]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

# Sites that fixed cells (taps, gates) and the tree's own cells hold, by
# row: the tree's cells are fixed where they are put, and legalization
# moves the logic around them. Before, the logic stayed and tree cells were
# moved up to 37 um out of full channels, which put detours in the tree.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# The core's west edge, kept apart: the constraints set a variable named
# core of their own when they are read again.
set own_core_x0 [$core xMin]
set held {}
proc hold_spot {x y width} {
    dict lappend ::held $y [list $x [expr {$x + $width}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        hold_spot [$box xMin] $y [expr {[$box xMax] - [$box xMin]}]
    }
}

proc spot_free {x y width} {
    if {![dict exists $::held $y]} {
        return 1
    }
    foreach span [dict get $::held $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Nearest free place on the site grid, at most CLOCK_SEARCH_ROWS rows up or
# down. The place is then held with CLOCK_CELL_GAP on each side and the rows
# above and below, so that no two tree cells abut: the nodes and their
# drivers stood side by side and drew their current from one spot of the
# grid.
proc legal_spot {x y width} {
    set best ""
    set nearest [lsearch -sorted -integer -bisect $::row_levels $y]
    set reach $::env(CLOCK_SEARCH_ROWS)
    set last [expr {min($nearest + $reach, [llength $::row_levels] - 1)}]
    for {set index [expr {max($nearest - $reach, 0)}]} {$index <= $last} {incr index} {
        set row_y [lindex $::row_levels $index]
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 2]} {
            continue
        }
        foreach segment [dict get $::row_segments $row_y] {
            lassign $segment x0 x1
            if {$x1 - $x0 < $width} {
                continue
            }
            # Sites stand on one grid from the core's west edge.
            set origin $::own_core_x0
            set x0 [expr {$origin + (($x0 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
            set x1 [expr {$origin + (($x1 - $origin) / $::site_width) * $::site_width}]
            if {$x1 - $x0 < $width} {
                continue
            }
            set start [expr {max($x0, min($x, $x1 - $width))}]
            set start [expr {$x0 + (($start - $x0) / $::site_width) * $::site_width}]
            # Nearest free start on this segment, searched outward.
            for {set step 0} {$step < 400} {incr step} {
                set found ""
                foreach spot [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
                    if {$spot >= $x0 && $spot + $width <= $x1 && [spot_free $spot $row_y $width]} {
                        set found $spot
                        break
                    }
                }
                if {$found ne "" || $step * $::site_width + $dy > 20 * $::dbu} {
                    break
                }
            }
            if {$found eq ""} {
                continue
            }
            set cost [expr {abs($found - $x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $found $row_y $cost]
            }
        }
    }
    if {$best eq ""} {
        error [format "clock_own: no free row near %.2f %.2f um" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
    lassign $best spot_x spot_y
    set gap [expr {round($::env(CLOCK_CELL_GAP) * $::dbu)}]
    foreach row_y [list [expr {$spot_y - $::row_height}] $spot_y [expr {$spot_y + $::row_height}]] {
        hold_spot [expr {$spot_x - $gap}] $row_y [expr {$width + 2 * $gap}]
    }
    list $spot_x $spot_y
}

# ----------------------------------------------------------------------------
#  Groups and buffers
# ----------------------------------------------------------------------------

# An item is a load pin with its place: {iterm x y}. Groups are cut in two
# across their longer side, in the share of the groups that each half needs,
# until each holds at most LIMIT items within SPAN.
proc split_groups {items limit span} {
    set count [llength $items]
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && max($dx, $dy) <= $span} {
        return [list $items]
    }
    set groups [expr {max(($count + $limit - 1) / $limit, 2)}]
    set first [expr {max(1, min($count - 1, round(double($count) * ($groups / 2) / $groups)))}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
    concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
           [split_groups [lrange $sorted $first end] $limit $span]
}

set own_buffers {}

# A fixed buffer at the free site nearest to x y, with a new net on its
# output. Returns its input with its place, and that net.
proc make_buffer {master name x y} {
    set width [$master getWidth]
    lassign [legal_spot [expr {$x - $width / 2}] [expr {$y - $::row_height / 2}] $width] spot_x spot_y
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [dict get $::row_orients $spot_y]
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::own_buffers $inst
    list [$inst findITerm A] [expr {$spot_x + $width / 2}] [expr {$spot_y + $::row_height / 2}] $net
}

proc connect_items {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc box_of {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# One buffer for each group, at the middle of the box of its loads, which
# move onto the buffer's output. Returns the buffers' inputs as items.
proc buffer_groups {groups master prefix} {
    set made {}
    set index 0
    foreach group $groups {
        lassign [box_of $group] x0 y0 x1 y1
        set made_item [make_buffer $master ${prefix}_$index [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        connect_items $group [lindex $made_item 3]
        lappend made [lrange $made_item 0 2]
        incr index
    }
    return $made
}

# The trunk's shape: a part of at most CLOCK_TAP_FANOUT clusters within
# CLOCK_TAP_SPAN is a tap; a larger one is cut at the middle of its box into
# four, or into two across a box more than twice as long as wide.
proc partition {items} {
    set box [box_of $items]
    set count [llength $items]
    set span [expr {$::env(CLOCK_TAP_SPAN) * $::dbu}]
    lassign $box x0 y0 x1 y1
    if {$count <= $::env(CLOCK_TAP_FANOUT) && $x1 - $x0 <= $span && $y1 - $y0 <= $span} {
        return [list tap $items $box]
    }
    # A part that CLOCK_NODE_FANOUT taps can hold gets one node over its
    # taps, rather than more levels of short hops of 8 to 20 um, which cost
    # about 33 ps each.
    set groups [split_groups $items $::env(CLOCK_TAP_FANOUT) $span]
    if {[llength $groups] <= $::env(CLOCK_NODE_FANOUT)} {
        return [list node [lmap group $groups {list tap $group [box_of $group]}] $box]
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set cut_x [expr {$x1 - $x0 >= ($y1 - $y0) / 2}]
    set cut_y [expr {$y1 - $y0 >= ($x1 - $x0) / 2}]
    set parts {}
    foreach item $items {
        lassign $item iterm item_x item_y
        dict lappend parts [list [expr {$cut_x && $item_x > $x}] [expr {$cut_y && $item_y > $y}]] $item
    }
    # A small part that came out as a node over a few taps hands them up to
    # this node where its fanout allows, which saves a stage of a few microns.
    set children [lmap part [lsort [dict keys $parts]] {partition [dict get $parts $part]}]
    set flat {}
    set count [llength $children]
    foreach child $children {
        lassign $child kind content child_box
        lassign $child_box cx0 cy0 cx1 cy1
        if {$kind eq "node" && [lsearch -exact -index 0 -not $content tap] < 0 &&
            $cx1 - $cx0 <= 2 * $span && $cy1 - $cy0 <= 2 * $span &&
            $count - 1 + [llength $content] <= $::env(CLOCK_NODE_FANOUT)} {
            lappend flat {*}$content
            incr count [expr {[llength $content] - 1}]
        } else {
            lappend flat $child
        }
    }
    list node $flat $box
}

# Places the trunk top down. Each node stands at the point of its part's
# box nearest to its parent, moved CLOCK_NODE_PULL of the way to the box's
# middle, so that the path from the gate to every cluster runs one way in x
# and in y, without the back and forth of nodes at the middle of their
# parts. An edge longer than CLOCK_REPEAT_LENGTH gets repeaters on its way.
proc clamp {value low high} {
    expr {max($low, min($high, $value))}
}

proc place_node {node parent_x parent_y prefix depth} {
    dict incr ::own_counts depth,$depth
    lassign $node kind content box
    lassign $box x0 y0 x1 y1
    set pull $::env(CLOCK_NODE_PULL)
    set near_x [clamp $parent_x $x0 $x1]
    set near_y [clamp $parent_y $y0 $y1]
    set x [expr {round($near_x + $pull * (($x0 + $x1) / 2.0 - $near_x))}]
    set y [expr {round($near_y + $pull * (($y0 + $y1) / 2.0 - $near_y))}]
    if {$kind eq "tap"} {
        dict incr ::own_counts taps
        set made [make_buffer $::own_tap_buffer ${prefix}_tap $x $y]
        connect_items $content [lindex $made 3]
        return [list [lrange $made 0 2]]
    }
    # Each child further than CLOCK_SPLIT_LENGTH gets a driver of its own
    # beside the node, so that its wire is a line and not a branch of a
    # star; the near children share one driver. A star of four edges of 55
    # to 85 um took 55 ps on extracted routes, a line of 86 um 38 ps.
    set near {}
    set far {}
    set index 0
    foreach child $content {
        set items [place_node $child $x $y ${prefix}$index [expr {$depth + 1}]]
        lassign [lindex $items 0] pin child_x child_y
        if {abs($child_x - $x) + abs($child_y - $y) > $::env(CLOCK_SPLIT_LENGTH) * $::dbu} {
            lappend far [list $index $items]
        } else {
            lappend near [list $index $items]
        }
        incr index
    }
    set drivers {}
    if {[llength $near]} {
        set made [make_buffer $::own_trunk_buffer $prefix $x $y]
        lassign $made pin node_x node_y net
        foreach entry $near {
            lassign $entry index items
            link $net $node_x $node_y $items ${prefix}${index}_r
        }
        lappend drivers [lrange $made 0 2]
    }
    foreach entry $far {
        lassign $entry index items
        set made [make_buffer $::own_trunk_buffer ${prefix}${index}_d $x $y]
        lassign $made pin node_x node_y net
        link $net $node_x $node_y $items ${prefix}${index}_r
        lappend drivers [lrange $made 0 2]
    }
    return $drivers
}

# Connects items that stand together to a net driven from x y, with
# repeaters every CLOCK_REPEAT_LENGTH along the way, first across, then up
# or down.
proc link {net x y items prefix} {
    lassign [lindex $items 0] iterm item_x item_y
    set length [expr {abs($item_x - $x) + abs($item_y - $y)}]
    set steps [expr {int(ceil(double($length) / ($::env(CLOCK_REPEAT_LENGTH) * $::dbu)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set travel [expr {double($length) * $step / $steps}]
        set across [expr {abs($item_x - $x)}]
        if {$travel <= $across} {
            set point_x [expr {round($x + ($item_x > $x ? 1 : -1) * $travel)}]
            set point_y $y
        } else {
            set point_x $item_x
            set point_y [expr {round($y + ($item_y > $y ? 1 : -1) * ($travel - $across))}]
        }
        set made [make_buffer $::own_trunk_buffer ${prefix}$step $point_x $point_y]
        [lindex $made 0] connect $net
        set net [lindex $made 3]
        dict incr ::own_counts repeaters
    }
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc item_of {iterm} {
    lassign [pin_center $iterm] x y
    list $iterm $x $y
}

# ----------------------------------------------------------------------------
#  Leaf gates split by place
# ----------------------------------------------------------------------------

# A leaf gate whose registers lie further apart than CLOCK_LEAF_SPAN gets a
# copy, on the same enables, for each group of them within the span, at the
# middle of the group, so that every gate drives only registers near it and
# no gate needs a tree of its own. Each gate then takes the size that its
# load needs: ICGx1 drives eight registers in about 50 ps at SS by its
# Liberty tables, ICGx4 in 28 ps.
set gate_copies 0
set split_gates 0
set own_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $branch_gates} {
        lappend own_gates $inst
    }
}
foreach inst $own_gates {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || ![llength [loads $gated]]} {
        continue
    }
    set groups [split_groups [lmap iterm [loads $gated] {item_of $iterm}] 1000000 \
        [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set gate $inst
            set net $gated
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_c$index]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$inst getName]_c${index}_gclk]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            incr gate_copies
        }
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set width [[$gate getMaster] getWidth]
        lassign [legal_spot [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs] - $width) / 2}] \
            [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys] - $row_height) / 2}] $width] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        $gate swapMaster [expr {[llength $group] > $::env(CLOCK_SMALL_GATE_LOADS) ? $own_wide_gate : $own_small_gate}]
        incr index
    }
    if {$index > 1} {
        incr split_gates
    }
}
global_connect
puts "clock_own: [llength $own_gates] leaf gates, $split_gates split into $gate_copies more copies"

# ----------------------------------------------------------------------------
#  One tree a branch
# ----------------------------------------------------------------------------

proc own_tree {net prefix} {
    set registers {}
    set gates {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [item_of $iterm]
        } else {
            lappend registers [item_of $iterm]
        }
    }
    if {![llength $registers] && ![llength $gates]} {
        return
    }
    set leaves [buffer_groups [split_groups $registers $::env(CLOCK_LEAF_FANOUT) [expr {$::env(CLOCK_LEAF_SPAN) * $::dbu}]] \
        $::own_leaf_buffer ${prefix}_leaf]
    set clusters [buffer_groups [split_groups [concat $gates $leaves] $::env(CLOCK_CLUSTER_FANOUT) \
        [expr {$::env(CLOCK_CLUSTER_SPAN) * $::dbu}]] $::own_cluster_buffer ${prefix}_cluster]

    # Trunk and taps, top down from the gate.
    set ::own_counts {taps 0 repeaters 0}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        lassign [$driver getLocation] start_x start_y
    } else {
        # A clock port gets a root buffer beside it, as core_clk has: the
        # port's own driver gave the wire behind it a 240 ps edge.
        set box [[lindex [$net getBTerms] 0] getBBox]
        set start_x $::own_core_x0
        set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set root [make_buffer $::own_root_buffer ${prefix}_root $start_x $start_y]
        [lindex $root 0] connect $net
        set net [lindex $root 3]
        lassign $root root_pin start_x start_y
    }
    # The gate drives the first node itself: a buffer beside it cost 24 ps
    # on the way.
    set centre [place_node [partition $clusters] $start_x $start_y ${prefix}_t 0]
    link $net $start_x $start_y $centre ${prefix}_feed_r
    set centre [lindex $centre 0]
    set counts [list [llength $leaves] [llength $clusters] [dict get $::own_counts taps]]
    lassign $centre centre_pin centre_x centre_y
    puts [format "clock_own: %s: %d registers, %d leaf gates; leaf %d, cluster %d, tap %d, repeaters %d, nodes by depth {%s}, centre at %.1f %.1f um" \
        [$net getName] [llength $registers] [llength $gates] {*}$counts [dict get $::own_counts repeaters] [lsort [lmap {k v} $::own_counts {expr {[string match depth,* $k] ? "$v" : [continue]}}]] \
        [expr {double($centre_x) / $::dbu}] [expr {double($centre_y) / $::dbu}]]
}

# The APB clock has no branch gates: its tree starts at a root buffer
# beside its port.
own_tree [[$block findBTerm apb_clk] getNet] clkown_apb

set branch_index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $branch_gates] {
    own_tree [[$gate findITerm GCLK] getNet] clkown$branch_index
    incr branch_index
}
global_connect
detailed_placement
puts "clock_own: [llength $own_buffers] tree buffers"

# ----------------------------------------------------------------------------
#  Balance
# ----------------------------------------------------------------------------

# Paths to the taps differ by up to 190 ps, as the taps near the gate are
# reached by shorter wires. Each tap whose registers are reached more than
# CLOCK_PAD_TOLERANCE before the latest tap of its clock gets delay buffers
# ahead of it, in rounds on placement estimates that each add one for every
# second CLOCK_PAD_DELAY that it is early beyond that. The latest tap sets
# the insertion delay and is not touched; the padding evens out the rest.
proc tap_sinks {tap} {
    set found {}
    set nets [list [output_net $tap]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_tree_cell $inst] || [string match ICG* $master]} {
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                } elseif {![[$inst getMaster] isBlock]} {
                    lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set nets $next
    }
    return $found
}

set own_pads 0

proc own_balance {} {
    set taps {}
    foreach inst $::own_buffers {
        if {[string match clkown*_tap [$inst getName]]} {
            set clock [expr {[string match clkown_apb_* [$inst getName]] ? "apb_clk" : "core_clk"}]
            dict lappend taps $clock [list $inst [tap_sinks $inst]]
        }
    }
    set pad [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
    # Arrivals through the built tree, under the constraints that follow it
    # (propagated clocks and derates).
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    for {set round 0} {$round < 10} {incr round} {
        estimate_parasitics -placement
        set added 0
        dict for {clock entries} $taps {
            set lates {}
            foreach entry $entries {
                lassign $entry inst sinks
                set late 0.0
                foreach pin $sinks {
                    set late [expr {max($late, [get_property [get_pins $pin] arrival_max_rise])}]
                }
                lappend lates $late
            }
            set target [tcl::mathfunc::max {*}$lates]
            foreach entry $entries late $lates {
                set inst [lindex $entry 0]
                set early [expr {$target - $::env(CLOCK_PAD_TOLERANCE) - $late}]
                if {$early <= 0.5 * $::env(CLOCK_PAD_DELAY)} {
                    continue
                }
                # A round adds about half of what is short, since a chain of
                # pads is slower than its count times the nominal delay.
                set count [expr {max(1, int(0.5 * $early / $::env(CLOCK_PAD_DELAY)))}]
                # The pads stand fixed on free sites next to the tap, so that
                # no legalization moves them away.
                lassign [$inst getLocation] x y
                set input [$inst findITerm A]
                for {set index 0} {$index < $count} {incr index} {
                    set made [make_buffer $pad [$inst getName]_pad[incr ::own_pads] $x $y]
                    lassign $made pad_pin pad_x pad_y pad_net
                    set net [$input getNet]
                    $input disconnect
                    $input connect $pad_net
                    $pad_pin connect $net
                    set input $pad_pin
                    incr added
                }
            }
            puts [format "clock_own: balance round %d, %s: %d taps, latest %.1f ps, earliest %.1f ps" \
                $round $clock [llength $entries] $target [tcl::mathfunc::min {*}$lates]]
        }
        puts "clock_own: balance round $round, $added delay buffers"
        if {!$added} {
            break
        }
        detailed_placement
    }
}

