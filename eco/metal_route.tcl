# ============================================================================
#  metal_route.tcl                 Changed nets routed with every wire held
# ============================================================================

# A scratch session: it reads the patched DEF, turns every other net's
# wiring into special wiring, which the router takes as fixed, and routes
# the changed nets on the lower layers alone. Only their wiring is kept.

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

# ----------------------------------------------------------------------------
#  Hold every other wire
# ----------------------------------------------------------------------------

set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held   0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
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
puts "metal_route: $held nets held, [dict size $changed] to route"

foreach name [dict keys $changed] {
    if {[$block findNet $name] eq "NULL"} {
        error "metal_route: no net $name in $::env(IN_DEF)"
    }
}

# ----------------------------------------------------------------------------
#  Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(METAL_LAYERS)
lassign [split $::env(METAL_LAYERS) -] bottom top


global_route -verbose

# A call that leaves violations is followed by another, which starts from
# its wires.
set report $::env(REPORT_DIR)/metal_route_drc.rpt
set violations -1
for {set call 1} {$call <= $::env(METAL_ROUTE_CALLS) && $violations != 0} {incr call} {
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
if {$violations != 0} {
    error "metal_route: $violations violations left after $::env(METAL_ROUTE_CALLS) calls"
}
