# ============================================================================
#  metal_map.tcl                   Metal fix mapped onto spare cells
# ============================================================================

read_db $::env(IN_DB)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reach   [expr {$::env(METAL_SPARE_REACH) * $dbu}]
set longest [expr {$::env(METAL_WIRE_LIMIT) * $dbu}]
set held    {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9}
set changed {}
set used    {}
set log     {}

# Spares and register data pins that an earlier round could not route to,
# one pattern a line with its reason
set avoid {}
if {[info exists ::env(METAL_AVOID)] && $::env(METAL_AVOID) ne ""} {
    set file [open $::env(METAL_AVOID)]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(spare_g\S+|u_\S+)\s+\S} $line -> name]} {
            error "metal_map: unread line in $::env(METAL_AVOID): $line"
        }
        lappend avoid $name
    }
    close $file
}

proc note {line} {
    lappend ::log $line
    puts "metal_map: $line"
}

# ----------------------------------------------------------------------------
#  Netlist queries
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_map: no instance $name"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc data_gate {register} {
    set driver [driver_of [[[find_inst $register] findITerm D] getNet]]
    if {$driver eq ""} {
        error "metal_map: $register has no driven data input"
    }
    return [$driver getInst]
}

# Inputs that enter the cell's function only as a plain AND term, so that
# forcing one to 0 forces the output to 0, or to 1 for a NAND
proc and_term {inst iterm} {
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^N?AND[0-9]} $master]} {
        return 1
    }
    foreach {pattern terms} {
        {^OA21x}  {B}
        {^OA211x} {B C}
        {^OA31x}  {B1}
        {^OA221x} {C}
        {^OA331x} {C1}
    } {
        if {[regexp $pattern $master]} {
            return [expr {$pin in $terms}]
        }
    }
    return 0
}

proc is_repeater {inst} {
    regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]
}

# The first cell behind a net that is not a buffer or inverter, and the
# number of inversions on the way
proc root_of {net} {
    set parity 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $parity]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $inst $parity]
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            set parity [expr {!$parity}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Layers that a net's wiring uses, cut layers included
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
        set via "NULL"
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
        }
        if {$via ne "NULL"} {
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    return [lsort [dict keys $layers]]
}

proc on_low_layers {net} {
    foreach layer [wire_layers $net] {
        if {$layer in $::held} {
            return 0
        }
    }
    return 1
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
#  Edits
# ----------------------------------------------------------------------------

# A net whose pins change is routed again whole, so its old wiring must lie
# on the layers that may change.
proc mark_changed {net} {
    set name [$net getName]
    if {[dict exists $::changed $name]} return
    if {![on_low_layers $net]} {
        error "metal_map: net $name changes but its wiring uses [wire_layers $net]"
    }
    dict set ::changed $name [wire_layers $net]
}

# Spares and their tie nets are kept from optimization, which also stops
# edits, so the marks are lifted around each one.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    set kept {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    if {$old ne "NULL"} {
        mark_changed $old
        $iterm disconnect
    }
    $iterm connect $net
    mark_changed $net
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::changed $name {}
    return $net
}

proc avoided {name} {
    foreach pattern $::avoid {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The nearest free spare of the given kinds within reach. A later kind
# counts as METAL_KIND_PENALTY um farther than the one before it, so that a
# strong cell far off does not win over a weaker one beside the load.
proc take_spare {kinds place purpose} {
    set best ""
    set best_cost 0
    set best_distance 0
    set penalty [expr {$::env(METAL_KIND_PENALTY) * $::dbu}]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_g* $name] || [dict exists $::used $name] || [avoided $name]} continue
        set master [[$inst getMaster] getName]
        set rank -1
        for {set k 0} {$k < [llength $kinds]} {incr k} {
            if {[string match [lindex $kinds $k]_* $master]} {
                set rank $k
                break
            }
        }
        if {$rank < 0 || [[output_of $inst] getNet] ne "NULL"} continue
        set d [distance [place_of $inst] $place]
        if {$d > $::reach} continue
        set cost [expr {$d + $rank * $penalty}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "metal_map: no free spare of [join $kinds {, }] within $::env(METAL_SPARE_REACH) um for $purpose"
    }
    set name [$best getName]
    regexp {^(spare_g[0-9]+)_} $name -> group
    dict set ::used $name [list [lindex [split [[$best getMaster] getName] _] 0] $group $purpose [um $best_distance]]
    return $best
}

# Whether a free spare of a kind stands within reach of a place
proc spare_near {kind place} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_g* $name] || [dict exists $::used $name] || [avoided $name]} continue
        if {![string match ${kind}_* [[$inst getMaster] getName]] || [[output_of $inst] getNet] ne "NULL"} continue
        if {[distance [place_of $inst] $place] <= $::reach / 2} {
            return 1
        }
    }
    return 0
}

proc connect_output {inst net} {
    $inst setDoNotTouch 0
    [output_of $inst] connect $net
    $inst setDoNotTouch 1
}

# The nearest group's tie net
proc nearest_tie {place purpose} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![string match spare_g*_tie [$inst getName]]} continue
        set d [distance [place_of $inst] $place]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "" || $best_distance > $::reach} {
        error "metal_map: no spare tie within $::env(METAL_SPARE_REACH) um for $purpose"
    }
    regexp {^(spare_g[0-9]+)_} [$best getName] -> group
    dict set ::used [$best getName] [list TIELOx1 $group $purpose [um $best_distance]]
    return [[$best findITerm L] getNet]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# A spare repeater from the net at source to a new net; returns the new net.
# A run takes the first of the kinds that is free within reach, since an
# INVx1 on a long wire cost over 100 ps.
proc repeat {source_net kinds place name purpose} {
    foreach kind $kinds {
        if {[spare_near $kind $place]} {
            set kinds [list $kind]
            break
        }
    }
    set spare [take_spare $kinds $place $purpose]
    move_pin [$spare findITerm A] $source_net
    set net [new_net $name]
    connect_output $spare $net
    return $net
}

# The signal of source_net, repeated by spare buffers and inverters on the
# way to the load place, with no run longer than METAL_WIRE_LIMIT um where
# the spares allow, and the hops spread evenly. A logic gate gets its first
# repeater beside it, since one gate may feed several runs. With parity 0 or
# 1 the run ends with an even or odd number of inversions. Returns the net
# nearest the load and the inversions modulo 2.
proc hops_between {from to} {
    set d [distance $from $to]
    if {$d <= $::longest} {
        return 0
    }
    expr {int(ceil(($d - $::longest) / double($::longest)))}
}

# Every net of a chain, with its place and its inversions from the source.
# A later region's run branches off the one nearest to its loads, so that
# the regions share the spares of a common trunk.
set chain_taps {}

proc carry {chain source_net source_place load_place prefix purpose {parity -1}} {
    set start [list $source_net $source_place 0]
    if {[dict exists $::chain_taps $chain]} {
        # A tap is taken where it is at least one run nearer to the loads
        # than the chain's source, so that a branch does not double back
        # along the trunk to save less than a hop.
        set source_distance [distance [lindex $start 1] $load_place]
        foreach tap [dict get $::chain_taps $chain] {
            set d [distance [lindex $tap 1] $load_place]
            if {$d < [distance [lindex $start 1] $load_place] && $d <= $source_distance - $::longest} {
                set start $tap
            }
        }
    } else {
        dict set ::chain_taps $chain [list $start]
    }
    lassign $start net from inversions

    set count [hops_between $from $load_place]
    set first 0
    if {$count > 0 && ![regexp {^(INV|BUF)} [[[[driver_of $net] getInst] getMaster] getName]]} {
        set first 1
        incr count
    }
    if {$first} {
        set net  [repeat $net {BUFx4f BUFx2 INVx3 INVx1} $from ${prefix}_hop0 "$purpose, hop 0"]
        set driver [[driver_of $net] getInst]
        set from [place_of $driver]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            incr inversions
        }
        dict lappend ::chain_taps $chain [list $net $from [expr {$inversions % 2}]]
    }

    # A hop takes a BUFx4f where one is free, else a BUFx2 or an inverter.
    # Buffers do not invert, so an inverter beside the loads sets the sense
    # where the run ends in the other one.
    for {set step $first} {$step < $count} {incr step} {
        set share [expr {1.0 / ($count - $step + 1)}]
        set x [expr {round([lindex $from 0] + $share * ([lindex $load_place 0] - [lindex $from 0]))}]
        set y [expr {round([lindex $from 1] + $share * ([lindex $load_place 1] - [lindex $from 1]))}]
        set net  [repeat $net {BUFx4f BUFx2 INVx3 INVx1} [list $x $y] ${prefix}_hop$step "$purpose, hop $step"]
        set driver [[driver_of $net] getInst]
        set from [place_of $driver]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            incr inversions
        }
        dict lappend ::chain_taps $chain [list $net $from [expr {$inversions % 2}]]
    }
    if {$parity >= 0 && $inversions % 2 != $parity} {
        set net [repeat $net {INVx3 INVx1} $load_place ${prefix}_hop$count "$purpose, hop $count"]
        incr inversions
    }

    # The run's last net feeds the region's joins, so no other run branches
    # off it.
    dict set ::chain_taps $chain [lmap tap [dict get $::chain_taps $chain] {
        expr {[lindex $tap 0] eq $net ? [continue] : $tap}
    }]
    return [list $net [expr {$inversions % 2}]]
}

# ----------------------------------------------------------------------------
#  Playback start
# ----------------------------------------------------------------------------

# The start is built anew from the registers it comes from, as the AND of
# two register outputs and two inverted ones. The flip-flops give only the
# inverted output, so the first pair goes into a NOR2 and the second into
# an AND2, and a NAND2 of both gives the inverted start. The tree that
# synthesis built for PB_UNITS takes don't-cares under its clock gate, and
# its last nets run late and on M5.
# A register's inverted output, or the output of the buffer that it alone
# drives, so that a new load does not slow the flip-flop itself.
proc register_output {name} {
    set net [[[find_inst $name] findITerm QN] getNet]
    if {$net eq "NULL" || ![on_low_layers $net]} {
        error "metal_map: the output of $name is missing or reaches M5"
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set buffered [[output_of $inst] getNet]
            if {[on_low_layers $buffered]} {
                return $buffered
            }
        }
    }
    return $net
}

lassign $::env(METAL_START_TRUE) true_a true_b
lassign $::env(METAL_START_FALSE) false_a false_b
proc midpoint {a b} {
    set pa [place_of [find_inst $a]]
    set pb [place_of [find_inst $b]]
    list [expr {([lindex $pa 0] + [lindex $pb 0]) / 2}] [expr {([lindex $pa 1] + [lindex $pb 1]) / 2}]
}
set true_place  [midpoint $true_a $true_b]
set false_place [midpoint $false_a $false_b]

# A two-input gate on two nets; returns the new output net.
proc gate2 {kinds place net_a net_b name purpose} {
    set gate [take_spare $kinds $place $purpose]
    set gate_name [[$gate getMaster] getName]
    move_pin [$gate findITerm [expr {[string match AO22* $gate_name] ? "A1" : "A"}]] $net_a
    move_pin [$gate findITerm [expr {[string match AO22* $gate_name] ? "A2" : "B"}]] $net_b
    set net [new_net $name]
    connect_output $gate $net
    return $net
}

# Each pair of terms as an AND, once, where its registers stand
set true_net  [gate2 {NOR2x1} $true_place [register_output $true_a] [register_output $true_b] \
    metal_start_true "start, true terms"]
set false_net [gate2 {AND2x2 AO22x1} $false_place [register_output $false_a] [register_output $false_b] \
    metal_start_false "start, inverted terms"]

# The inverted start for loads near a place. Both pairs' ANDs are carried
# there and joined by the loads, so that the late inverted terms run the
# shortest way. Both chains end in the sense METAL_CHAIN_PARITY sets. By
# each chunk of loads an OR2 joins two inverted ends, and a NAND2, or for
# reset pins an AOI21 with the reset, two true ones.
proc hop_count {prefix} {
    llength [lmap net [$::block getNets] {expr {[string match ${prefix}_hop* [$net getName]] ? 1 : [continue]}}]
}

proc start_at {place prefix} {
    lassign [carry true $::true_net $::true_place $place ${prefix}_true "$prefix, true terms" $::env(METAL_CHAIN_PARITY)] true_end true_parity
    lassign [carry false $::false_net $::false_place $place ${prefix}_false "$prefix, inverted terms" $::env(METAL_CHAIN_PARITY)] false_end false_parity
    note "$prefix: true terms [hop_count ${prefix}_true] hops, inverted terms [hop_count ${prefix}_false] hops"
    return [list $true_end $false_end $false_parity]
}

# ----------------------------------------------------------------------------
#  CPL_STRAY
# ----------------------------------------------------------------------------

# The reset reaches the data gates of nearly every bit, while the count's
# own signals reach a few, so the reset is the root found at half of them
# or more.
set stray_bits $::env(METAL_STRAY_BITS)
set seen {}
for {set bit 0} {$bit < $stray_bits} {incr bit} {
    set gate [data_gate [format $::env(METAL_STRAY_REGISTER) $bit]]
    set roots {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [root_of [$iterm getNet]] root parity
        if {$root ne "" && ![[$root getMaster] isSequential]} {
            dict set roots [$root getName] 1
        }
    }
    foreach name [dict keys $roots] {
        dict incr seen $name
    }
}
set reset_root ""
dict for {name count} $seen {
    if {$count * 2 >= $stray_bits && ($reset_root eq "" || $count > [dict get $seen $reset_root])} {
        set reset_root $name
    }
}
if {$reset_root eq ""} {
    error "metal_map: no root reaches half of the counter's data gates"
}
note "reset: $reset_root reaches the data gates of [dict get $seen $reset_root] bits"

# A bit whose data gate is an AND-type cell takes the reset as an active-low
# AND term, and that pin moves to AND2(reset net, inverted start). Any other
# bit, or one whose reset net reaches M5, takes an AND2 of its data and the
# inverted start.
set inverted_ends_wanted $::env(METAL_CHAIN_PARITY)
set loads {}
for {set bit 0} {$bit < $stray_bits} {incr bit} {
    set register [format $::env(METAL_STRAY_REGISTER) $bit]
    set gate [data_gate $register]
    set pins {}
    set movable [regexp {^(AND|OA|AO)[0-9]} [[$gate getMaster] getName]]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [root_of [$iterm getNet]] root parity
        if {$root eq "" || [$root getName] ne $reset_root} continue
        lappend pins [list $iterm $bit pin]
        if {![on_low_layers [$iterm getNet]] || [string match AOI* [[$gate getMaster] getName]]} {
            set movable 0
        }
    }
    if {[llength $pins] > 0 && $movable} {
        lappend loads {*}$pins
        continue
    }
    set why [expr {[llength $pins] == 0 ? "no reset pin at its data gate" : ($movable ? "" : "its reset pin cannot move")}]
    set data [[find_inst $register] findITerm D]

    # An AOI data gate is cleared by a single-input OR term forced to 1, so
    # the start joins that term and the count's own path keeps its length.
    set or_term ""
    if {$inverted_ends_wanted == 0 && [regexp {^AOI(21|211)x} [[$gate getMaster] getName] -> kind]} {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni [expr {$kind eq "21" ? {B} : {B C}}]} continue
            if {[on_low_layers [$iterm getNet]]} {
                set or_term $iterm
                break
            }
        }
    }
    if {$or_term ne ""} {
        note "CPL_STRAY\[$bit\]: AO22 of the start at [[$or_term getMTerm] getName] of [$gate getName], $why"
        lappend loads [list $or_term $bit or]
        continue
    }
    if {[on_low_layers [$data getNet]] && ![avoided $register]} {
        note "CPL_STRAY\[$bit\]: AND2 at the data input, $why"
        lappend loads [list $data $bit and2]
        continue
    }

    # A data net that reaches M5 keeps its wiring, and so does an avoided
    # data pin. The AND2 goes in front of a plain AND term of the data gate
    # instead.
    set term ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || ![and_term $gate $iterm]} continue
        if {[regexp {^NAND} [[$gate getMaster] getName]]} continue
        if {[on_low_layers [$iterm getNet]]} {
            set term $iterm
            break
        }
    }
    if {$term eq ""} {
        error "metal_map: CPL_STRAY\[$bit\] has its data net on [wire_layers [$data getNet]] and no AND term of [$gate getName] on M1 to M4"
    }
    set where [expr {[avoided $register] ? "its data pin is avoided" : "its data net reaches M5"}]
    note "CPL_STRAY\[$bit\]: AND2 at [[$term getMTerm] getName] of [$gate getName], $where"
    lappend loads [list $term $bit and2]
}

# Each region of loads takes the two chains of start_at. A chunk of at most
# METAL_FANOUT data AND2s, or of METAL_CLEAR_FANOUT reset pins, takes an OR2
# of the chain ends beside it, and the reset pins an AND2 of the reset and
# that inverted start. The data AND2s go first, so that they get the
# nearest spares.
proc serve {items} {
    set regions {}
    while {[llength $items] > 0} {
        set centre [place_of [[lindex $items 0 0] getInst]]
        set region {}
        set rest {}
        foreach item $items {
            if {[distance [place_of [[lindex $item 0] getInst]] $centre] <= $::longest / 2} {
                lappend region $item
            } else {
                lappend rest $item
            }
        }
        set items $rest
        lappend regions [list [distance $centre $::true_place] $centre $region]
    }

    # The farthest region is served first, so that its runs take the
    # strongest spares on the way, and nearer regions branch off them.
    set region_index 0
    foreach entry [lsort -integer -decreasing -index 0 $regions] {
        lassign $entry far centre region
        set prefix metal_nstart_r$region_index
        note "$prefix: [llength $region] loads near ([um [lindex $centre 0]], [um [lindex $centre 1]])"
        lassign [start_at $centre $prefix] true_end false_end inverted_ends
        set join [expr {$inverted_ends ? {OR2x2} : {NAND2x1}}]

        set chunk_index 0
        foreach item $region {
            lassign $item iterm bit how
            if {$how ne "or"} continue
            set old  [$iterm getNet]
            set gate [take_spare {AO22x1} [place_of [$iterm getInst]] "CPL_STRAY\[$bit\] clear"]
            move_pin [$gate findITerm A1] $true_end
            move_pin [$gate findITerm A2] $false_end
            move_pin [$gate findITerm B1] $old
            move_pin [$gate findITerm B2] $old
            set net [new_net metal_stray${bit}_term]
            connect_output $gate $net
            move_pin $iterm $net
            note "CPL_STRAY\[$bit\]: [$gate getName] ORs the start into [$old getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }

        foreach how {and2 pin} {
            set wanted [lmap item $region {expr {[lindex $item 2] eq $how ? $item : [continue]}}]
            while {[llength $wanted] > 0} {
                set fanout [expr {$how eq "pin" ? $::env(METAL_CLEAR_FANOUT) : $::env(METAL_FANOUT)}]
                set chunk  [lrange $wanted 0 [expr {$fanout - 1}]]
                set wanted [lrange $wanted $fanout end]
                set place [chunk_place $chunk]
                set name  ${prefix}_local$chunk_index
                set reset_net [[lindex $chunk 0 0] getNet]
                if {$how eq "pin" && !$inverted_ends && [spare_near AOI21x1 $place]} {
                    # With true chain ends one AOI21 gives NOT (start OR
                    # reset), the clear, in one stage; the reset's active-high
                    # sense comes from an inverter on the early reset net.
                    set reset_high [repeat $reset_net {INVx1 INVx3} $place ${name}_reset "$prefix, reset sense $chunk_index"]
                    set gate [take_spare {AOI21x1} $place "$prefix, clear $chunk_index"]
                    move_pin [$gate findITerm A1] $true_end
                    move_pin [$gate findITerm A2] $false_end
                    move_pin [$gate findITerm B] $reset_high
                    set net [new_net $name]
                    connect_output $gate $net
                    note "$name: [$gate getName] clears with the start and [$reset_net getName]"
                } elseif {$how eq "pin"} {
                    set nstart [gate2 $join $place $true_end $false_end ${name}_nstart "$prefix, inverted start $chunk_index"]
                    set net [gate2 {AND2x2} $place $reset_net $nstart $name "$prefix, clear $chunk_index"]
                    note "$name: ANDs [$reset_net getName] with the inverted start"
                } else {
                    set net [gate2 $join $place $true_end $false_end ${name}_nstart "$prefix, inverted start $chunk_index"]
                }
                connect_loads $chunk $net
                incr chunk_index
            }
        }
        incr region_index
    }
}

proc chunk_place {chunk} {
    set x 0
    set y 0
    foreach item $chunk {
        lassign [place_of [[lindex $item 0] getInst]] px py
        incr x $px
        incr y $py
    }
    list [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}]
}

proc connect_loads {chunk net} {
    foreach item $chunk {
        lassign $item iterm bit how
        if {$how eq "pin"} {
            move_pin $iterm $net
            note "CPL_STRAY\[$bit\]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from the reset to [$net getName]"
            continue
        }
        set old  [$iterm getNet]
        set gate [take_spare {AND2x2 AO22x1} [place_of [$iterm getInst]] "CPL_STRAY\[$bit\] clear"]
        set gate_name [[$gate getMaster] getName]
        move_pin [$gate findITerm [expr {[string match AO22* $gate_name] ? "A1" : "A"}]] $old
        move_pin [$gate findITerm [expr {[string match AO22* $gate_name] ? "A2" : "B"}]] $net
        set data [new_net metal_stray${bit}_data]
        connect_output $gate $data
        move_pin $iterm $data
        note "CPL_STRAY\[$bit\]: [$gate getName] ($gate_name) ANDs the data with [$net getName]"
    }
}

serve $loads

# ----------------------------------------------------------------------------
#  ID version
# ----------------------------------------------------------------------------

# The gate that sets a read data bit, as an inverted AND: a NAND at the
# data input, or an AND-type cell behind an inverter there
proc id_gate {register} {
    set gate [data_gate $register]
    set master [[$gate getMaster] getName]
    if {[regexp {^NAND[0-9]} $master]} {
        return $gate
    }
    if {[regexp {^INV} $master]} {
        set inner [driver_of [[lindex [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]]
        if {$inner ne "" && [regexp {^(AND|OA)[0-9]} [[[$inner getInst] getMaster] getName]]} {
            return [$inner getInst]
        }
    }
    error "metal_map: the data gate of $register is $master, not an inverted AND"
}

# The ID read term is the one net that every ID bit set to 1 takes as an
# AND term of its inverted AND. It is 0 while the ID is read into the
# register, which then takes a 1.
set id_gates {}
foreach bit $::env(METAL_ID_ONE_BITS) {
    lappend id_gates [id_gate [format $::env(METAL_READ_REGISTER) $bit]]
}
set common {}
foreach iterm [[lindex $id_gates 0] getITerms] {
    if {[$iterm isInputSignal] && [and_term [lindex $id_gates 0] $iterm]} {
        dict set common [[$iterm getNet] getName] 1
    }
}
foreach gate [lrange $id_gates 1 end] {
    set nets {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [and_term $gate $iterm] && [dict exists $common [[$iterm getNet] getName]]} {
            dict set nets [[$iterm getNet] getName] 1
        }
    }
    set common $nets
}
if {[dict size $common] != 1} {
    error "metal_map: the ID bits' gates share [dict size $common] AND terms, not one read term"
}
set id_term [$block findNet [lindex [dict keys $common] 0]]
note "ID read term: [$id_term getName], wiring on [wire_layers $id_term]"

# Bit 8 loses the term: its pin joins another input of the same gate.
set old_bit [format $::env(METAL_READ_REGISTER) $::env(METAL_ID_OLD_BIT)]
set gate [id_gate $old_bit]
set term_pin ""
set other ""
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq $id_term} {
        set term_pin $iterm
    } elseif {$other eq "" && [and_term $gate $iterm]} {
        set other [$iterm getNet]
    }
}
if {$term_pin eq "" || $other eq ""} {
    error "metal_map: the ID read term is no AND term beside another at [$gate getName], the gate of $old_bit"
}
move_pin $term_pin $other
note "ID bit $::env(METAL_ID_OLD_BIT): [$gate getName]/[[$term_pin getMTerm] getName] from [$id_term getName] to [$other getName]"

# Bit 9 gains it: an AND2 of the term and a low-layer AND term of its gate.
set new_bit [format $::env(METAL_READ_REGISTER) $::env(METAL_ID_NEW_BIT)]
set gate [id_gate $new_bit]
set term_pin ""
foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [and_term $gate $iterm] && [on_low_layers [$iterm getNet]]} {
        set term_pin $iterm
        break
    }
}
if {$term_pin eq ""} {
    error "metal_map: no AND term of [$gate getName], the gate of $new_bit, lies on M1 to M4"
}
set old [$term_pin getNet]
set spare [take_spare AND2x2 [place_of $gate] "ID bit $::env(METAL_ID_NEW_BIT)"]
move_pin [$spare findITerm A] $old
move_pin [$spare findITerm B] $id_term
set data [new_net metal_id$::env(METAL_ID_NEW_BIT)_term]
connect_output $spare $data
move_pin $term_pin $data
note "ID bit $::env(METAL_ID_NEW_BIT): [$spare getName] ANDs [$old getName] with [$id_term getName] at [$gate getName]/[[$term_pin getMTerm] getName]"

# ----------------------------------------------------------------------------
#  Changed cone
# ----------------------------------------------------------------------------

# The comparison of the frozen and the patched RTL's netlists stops at the
# differences it finds, and what it finds varies from run to run on the same
# netlists: it compares the data pins of enable registers, so a register
# whose enable and data the patched synthesis splits otherwise can be listed
# with its next state unchanged (u_playback.pb_done in one run, none in
# another). Neither kind of mismatch stops the mapping, and each is noted:
# the proof of the routed netlist against the patched RTL decides, and fails
# on any register whose change the mapping left out.
set mapped {}
for {set bit 0} {$bit < $stray_bits} {incr bit} {
    lappend mapped [format $::env(METAL_STRAY_REGISTER) $bit]
}
lappend mapped $old_bit $new_bit
set file [open $::env(METAL_CONE)]
set cone [lsort [split [string trim [read $file]] \n]]
close $file
set missed [lmap name $cone {expr {$name in $mapped ? [continue] : $name}}]
set extra  [lmap name $mapped {expr {$name in $cone ? [continue] : $name}}]
if {[llength $cone] == 0} {
    error "metal_map: the comparison lists no changed register"
}
note "changed cone: [llength $cone] registers found to differ,\
    [expr {[llength $cone] - [llength $missed]}] of them mapped"
foreach name $missed {
    note "changed cone: $name was shown to differ at its data pin and is not\
        changed by the mapping; the proof of the routed netlist decides"
}
foreach name $extra {
    note "changed cone: $name is mapped but was not shown to differ"
}

# ----------------------------------------------------------------------------
#  Wires to route again, and records
# ----------------------------------------------------------------------------

dict for {name layers} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set out [open $::env(CHANGED_NETS) w]
dict for {name layers} $changed {
    puts $out $name
}
close $out

set report [open $::env(REPORT_DIR)/metal_map.rpt w]
foreach line $log {
    puts $report $line
}
puts $report ""
puts $report [format "%-26s %-9s %-10s %-30s %s" spare function group purpose distance_um]
dict for {name item} $used {
    puts $report [format "%-26s %-9s %-10s %-30s %s" $name {*}$item]
}
puts $report ""
puts $report [format "%-28s %s" "changed net" "old layers"]
dict for {name layers} $changed {
    puts $report [format "%-28s %s" $name [expr {$layers eq {} ? "new" : [join $layers { }]}]]
}
close $report

puts "metal_map: [dict size $used] spares used, [dict size $changed] nets to route"
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
