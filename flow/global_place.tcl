# ============================================================================
#  global_place.tcl                Timing-driven global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

# ----------------------------------------------------------------------------
#  Channel regions
# ----------------------------------------------------------------------------

# Registers at an SRAM's pins, by instance name, with the SRAM whose channel
# holds them. Each pattern gives the index of that SRAM's drive or bank.
set channel_members {
    {^g_queue\\?\[(\d+)\\?\]\.}                                  queue
    {^u_parity\.bank_\w+\\?\[(\d+)\\?\]}                         bank
    {^u_parity\.g_bank\\?\[(\d+)\\?\]\.}                         bank
    {^u_egress\.g_port\\?\[\d\\?\]\.group_\w+\\?\[(\d+)\\?\]}    group
    {^u_ingest\.g_channel\\?\[(\d+)\\?\]\.}                       group
}
set queue_sram {g_queue\[%d\].u_queue.u_buffer.u_ram}
set bank_sram  {u_parity.g_bank\[%d\].u_bank.u_ram}

# One egress group, and one copy of the ingest write stage, serve each
# channel, so a group spans half of the stripe buffers.
set queue_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "g_queue*" [$inst getName]]} {
        incr queue_count
    }
}
set group_size [expr {($queue_count + 1) / 2}]

# Without these regions the placer, swelling cells where the SRAM pins crowd
# the channel, moved a fifth of the queue registers into the outer strips,
# and every such register sends its bus twice over the outer column on M6.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc facing_channel {sram} {
    global macros halo
    set box [$sram getBBox]
    set pins_east [expr {[$sram getOrient] eq "MY"}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set far  [expr {$pins_east ? 1e12 : -1e12}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {$pins_east && [$other_box xMin] >= $edge} {
            set far [expr {min($far, [$other_box xMin])}]
        } elseif {!$pins_east && [$other_box xMax] <= $edge} {
            set far [expr {max($far, [$other_box xMax])}]
        }
    }
    if {abs($far) == 1e12} {
        error "global_place: the pins of [$sram getName] face no channel"
    }
    set left  [expr {min($edge, $far) + $halo}]
    set right [expr {max($edge, $far) - $halo}]
    list [expr {int($left)}] [expr {int($right)}]
}

proc sram_of {kind index} {
    global block queue_sram bank_sram group_size
    switch $kind {
        queue { set name [format $queue_sram $index] }
        bank  { set name [format $bank_sram $index] }
        group { set name [format $queue_sram [expr {$index * $group_size}]] }
    }
    set sram [$block findInst $name]
    if {$sram eq "NULL"} {
        error "global_place: no SRAM $name"
    }
    return $sram
}

set channel_of {}
set channel_span {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {pattern kind} $channel_members {
        if {![regexp $pattern $name -> index] || [[$inst getMaster] isBlock]} {
            continue
        }
        set sram [sram_of $kind $index]
        set channel [facing_channel $sram]
        set box [$sram getBBox]
        if {[dict exists $channel_span $channel]} {
            lassign [dict get $channel_span $channel] bottom top
            dict set channel_span $channel [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
        } else {
            dict set channel_span $channel [list [$box yMin] [$box yMax]]
        }
        dict lappend channel_of $channel $inst
        break
    }
}

# Gates that feed only the registers of one channel, or are fed only by them,
# join it too, since the region keeps other cells out of the channel. That
# takes the write multiplexers, the group select and the leaf clock gates.
set region_of {}
dict for {channel members} $channel_of {
    foreach inst $members {
        dict set region_of $inst $channel
    }
}

proc common_region {insts} {
    global region_of
    set found ""
    foreach inst $insts {
        if {$inst eq "" || ![dict exists $region_of $inst]} {
            return ""
        }
        set channel [dict get $region_of $inst]
        if {$found ne "" && $found ne $channel} {
            return ""
        }
        set found $channel
    }
    return $found
}

proc neighbours {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set output [$iterm isOutputSignal]
        if {$output != ($direction eq "loads")} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return [list ""]
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SI SE}} {
                continue
            }
            if {[$other isOutputSignal] == $output} {
                continue
            }
            lappend found [$other getInst]
        }
    }
    return $found
}

set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![dict exists $region_of $inst] && ![regexp {^(SDF|DFF|TAP)} [$master getName]]} {
        lappend gates $inst
    }
}
for {set pass 0} {$pass < 2} {incr pass} {
    set joined 0
    foreach inst $gates {
        if {[dict exists $region_of $inst]} {
            continue
        }
        set channel [common_region [neighbours $inst loads]]
        if {$channel eq ""} {
            set channel [common_region [neighbours $inst drivers]]
        }
        if {$channel ne ""} {
            dict set region_of $inst $channel
            dict lappend channel_of $channel $inst
            incr joined
        }
    }
    if {!$joined} {
        break
    }
}

set index 0
dict for {channel members} $channel_of {
    lassign $channel left right
    lassign [dict get $channel_span $channel] bottom top
    set region [odb::dbRegion_create $block channel_$index]
    odb::dbBox_create $region $left $bottom $right $top
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "global_place: channel_%d at x %.2f to %.2f um holds %d cells" \
        $index [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [llength $members]]
    incr index
}

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

source [file dirname [info script]]/reports.tcl
