# ============================================================================
#  global_route_final.tcl          Global route, antennas and repair
# ============================================================================

source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# As in the routed repair, scan_mode is left free, so that the paths to the
# scan outputs are repaired here while wires can still move. Held at 0, it
# hid them until the routed repair, which found one 110 ps short behind a
# chain of the smallest inverters and set it apart.
unset_case_analysis [get_ports scan_mode]
set_false_path -setup -from [get_ports scan_mode]

set stage   [file rootname [file tail $::env(OUT_DB)]]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
#  Overflow count
# ----------------------------------------------------------------------------

# Tracks over capacity, summed over the gcells of each layer.
proc overflow_by_layer {} {
    set grid   [[ord::get_db_block] getGCellGrid]
    set x_count [llength [$grid getGridX]]
    set y_count [llength [$grid getGridY]]
    set result {}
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
        lappend result $name [$layer getDirection] $over $cells
    }
    return $result
}

proc record_overflow {file title} {
    set total 0.0
    set out [open $file a]
    puts $out "# $title"
    puts $out [format "%-6s %-10s %10s %10s" layer direction overflow gcells]
    foreach {name direction over cells} [overflow_by_layer] {
        puts $out [format "%-6s %-10s %10.0f %10d" $name [string tolower $direction] $over $cells]
        set total [expr {$total + $over}]
    }
    puts $out [format "%-6s %-10s %10.0f" total "" $total]
    close $out
    return $total
}

set overflow_report $reports/${stage}_overflow.rpt
file delete $overflow_report

# ----------------------------------------------------------------------------
#  Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GROUTE_ADJUSTMENT)

# Overflow is accepted here so that it can be counted by layer. The stage
# fails below on more than GROUTE_OVERFLOW_LIMIT, which is 0 unless raised.
global_route -allow_congestion -verbose \
    -congestion_report_file $reports/${stage}_congestion.rpt
set overflow [record_overflow $overflow_report "after global route"]

# ----------------------------------------------------------------------------
#  Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules and its cells no diode,
# so the check is expected to find nothing. Any that it does find gets metal
# bridges.
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "global_route_final: $antennas antenna violations"
if {$antennas > 0} {
    repair_antennas -jumper_only -ratio_margin 30
    set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
    puts "global_route_final: $antennas antenna violations after repair"
}

# ----------------------------------------------------------------------------
#  Repair on global routes
# ----------------------------------------------------------------------------

set corner_report $reports/${stage}_corners.rpt
file delete $corner_report

estimate_parasitics -global_routing
corner_summary $corner_report "on global routes"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
set overflow [record_overflow $overflow_report "after repair"]

estimate_parasitics -global_routing
corner_summary $corner_report "after repair"

# ----------------------------------------------------------------------------
#  Verdict and save
# ----------------------------------------------------------------------------

# The detailed router is not started on a congested route. For a trial the
# limit can be raised, and a failed stage keeps its database under its own
# name, so that make never takes it for a result.
set overflow_limit [expr {[info exists ::env(GROUTE_OVERFLOW_LIMIT)] ? $::env(GROUTE_OVERFLOW_LIMIT) : 0}]
set out_db $::env(OUT_DB)
if {$overflow > $overflow_limit} {
    set out_db [file rootname $::env(OUT_DB)]_congested.odb
}
write_db $out_db
write_guides [file rootname $out_db].guide
write_def    [file rootname $out_db].def

set parasitics -global_routing
source [file dirname [info script]]/reports.tcl

if {$overflow > $overflow_limit} {
    error "global_route_final: $overflow tracks of overflow, limit $overflow_limit"
}
