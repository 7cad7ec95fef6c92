# ============================================================================
#  utilization.tcl                 Cell and macro area over the core
# ============================================================================

# The floorplan's figure is held to its target by check_floorplan.tcl. This
# script reports the figure of a later layout, usually the final one.

proc fail {message} {
    puts "utilization: FAIL $message"
    exit 1
}

if {![info exists ::env(IN_DB)] || $::env(IN_DB) eq ""} {
    fail "IN_DB is not set"
}
if {![file readable $::env(IN_DB)]} {
    fail "IN_DB file '$::env(IN_DB)' can't be read"
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Areas
# ----------------------------------------------------------------------------

# Taps and fillers are left out, as the floorplan's figure leaves out taps.
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$cells == 0 || $core_area <= 0} {
    fail "$cells cells and a core of $core_area um2 in $::env(IN_DB)"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

puts [format "utilization: %d cells %.1f um2, %d macros %.1f um2, core %.1f um2" \
    $cells $cell_area $macros $macro_area $core_area]
if {$utilization > 100.0} {
    fail [format "utilization %.2f%% is over the whole core" $utilization]
}
puts [format "utilization: %.2f%% of the core in [file tail $::env(IN_DB)]" $utilization]
