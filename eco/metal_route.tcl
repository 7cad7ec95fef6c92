# ============================================================================
#  metal_route.tcl                 Changed nets routed with every wire held
# ============================================================================

# A scratch session: it reads the patched DEF, turns every other net's
# wiring into special wiring, which the router takes as fixed, and routes
# the changed nets on the lower layers alone. Only their wiring is kept.
#
# Where the router leaves violations with every other wire held, the stage
# runs a second session with RELEASE_NEAR set to the first one's report:
# the nets with wiring within RELEASE_MARGIN um of a violation of a changed
# net are then not held, so that the router may move their wires on the
# routing layers to make room. A net with wiring above the top routing
# layer, a clock net and a special net stay held. ROUTED_NETS lists the
# changed and the released nets, whose wiring the splice takes, and LEFT
# gets the count of violations left.

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

lassign [split $::env(METAL_LAYERS) -] bottom top
set tech      [ord::get_db_tech]
set dbu       [$tech getDbUnitsPerMicron]
set top_level [[$tech findLayer $top] getRoutingLevel]

# ----------------------------------------------------------------------------
#  Release the neighbours of an earlier session's violations
# ----------------------------------------------------------------------------

# Windows around the violations of changed nets in a router report, in
# database units
proc release_windows {report changed margin dbu} {
    set file [open $report]
    set text [read $file]
    close $file
    set windows {}
    set entries [regexp -all -inline -line {^\s*(?:srcs|bbox).*$} $text]
    if {[llength $entries] != 2 * [regexp -all -line {^violation type} $text]} {
        error "metal_route: $report has a violation without its sources or box"
    }
    foreach {sources box} $entries {
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $box -> x0 y0 x1 y1]} {
            error "metal_route: unparsed line in $report: $box"
        }
        set mine 0
        foreach source [lrange [regexp -all -inline {\S+} $sources] 1 end] {
            if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
                set mine 1
            }
        }
        if {!$mine} continue
        lappend windows [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                              [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
    if {[llength $windows] == 0} {
        error "metal_route: $report names no violation of a changed net"
    }
    return $windows
}

proc is_clock {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set shape    [odb::dbShape]
set walker   [odb::dbWireShapeItr]
set released {}
if {$::env(RELEASE_NEAR) ne ""} {
    set windows [release_windows $::env(RELEASE_NEAR) $changed $::env(RELEASE_MARGIN) $dbu]
    set kept_high 0
    foreach net [$block getNets] {
        if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set near 0
        set high 0
        $walker begin $wire
        while {[$walker next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach vbox [$via getBoxes] {
                    set layer [$vbox getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                        set high 1
                    }
                }
            } elseif {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                set high 1
            }
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    set near 1
                }
            }
        }
        if {!$near} continue
        if {$high || [is_clock $net]} {
            incr kept_high
            continue
        }
        lappend released [$net getName]
    }
    puts "metal_route: [llength $released] nets released within $::env(RELEASE_MARGIN) um of\
        [llength $windows] violations, $kept_high clock nets or nets above $top held there"
}
set file [open $::env(ROUTED_NETS) w]
puts $file [join [concat [dict keys $changed] $released] \n]
close $file
set routed $changed
foreach name $released {
    dict set routed $name 1
}

# ----------------------------------------------------------------------------
#  Hold every other wire
# ----------------------------------------------------------------------------

set held 0
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via \
                [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal_route: $held nets held, [dict size $changed] to route, [llength $released] released"

foreach name [dict keys $changed] {
    if {[$block findNet $name] eq "NULL"} {
        error "metal_route: no net $name in $::env(IN_DEF)"
    }
}

# ----------------------------------------------------------------------------
#  Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(METAL_LAYERS)


global_route -verbose

# A call that leaves violations is followed by another, which starts from
# its wires.
set report $::env(REPORT_DIR)/metal_route_drc.rpt
set violations -1
for {set call 1} {$call <= $::env(CALLS) && $violations != 0} {incr call} {
    file delete $report
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -no_timing \
        -bridge_antennas \
        -output_drc $report \
        -verbose 1
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    puts "metal_route: call $call leaves $violations violations"
}

write_def $::env(OUT_DEF)
set file [open $::env(LEFT) w]
puts $file $violations
close $file
# Violations left with every other wire held go to a session that releases
# their neighbours; after that session they fail the stage.
if {$violations != 0 && $::env(RELEASE_NEAR) ne ""} {
    error "metal_route: $violations violations left after $::env(CALLS) calls"
}
