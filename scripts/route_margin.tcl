# ============================================================================
#  route_margin.tcl                Global-route overflow at a held-back share
# ============================================================================

# The flow routes with every track, so its overflow of zero says nothing of
# the room left for a change order. This routes the tree stage's database
# again with MARGIN_ADJUSTMENT of each layer's tracks held back and counts
# the tracks over capacity.

proc fail {message} {
    puts "route_margin: FAIL $message"
    exit 1
}

foreach name {IN_DB MARGIN_ADJUSTMENT REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(IN_DB)]} {
    fail "no database $::env(IN_DB)"
}

source [file dirname [info script]]/../flow/setup.tcl

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(MARGIN_ADJUSTMENT)
global_route -allow_congestion

# ----------------------------------------------------------------------------
#  Overflow by layer
# ----------------------------------------------------------------------------

set grid    [$block getGCellGrid]
set x_count [llength [$grid getGridX]]
set y_count [llength [$grid getGridY]]
set report  [open $::env(REPORT_DIR)/route_margin.rpt w]
puts $report "adjustment $::env(MARGIN_ADJUSTMENT)"
puts $report [format "%-6s %10s %10s" layer overflow gcells]
set total 0.0
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set over  0.0
    set cells 0
    for {set i 0} {$i < $x_count} {incr i} {
        for {set j 0} {$j < $y_count} {incr j} {
            set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
            if {$excess > 0} {
                set over [expr {$over + $excess}]
                incr cells
            }
        }
    }
    puts $report [format "%-6s %10.0f %10d" $name $over $cells]
    set total [expr {$total + $over}]
}
puts $report [format "%-6s %10.0f" total $total]
close $report
if {$x_count == 0 || $y_count == 0} {
    fail "no gcell grid after global route"
}
puts [format "route_margin: %.0f tracks of overflow with %s of the tracks held back" $total $::env(MARGIN_ADJUSTMENT)]
