# ============================================================================
#  clock_report.tcl                Clock insertion at every sink by corner
# ============================================================================

set clock_name core_clk

# A check that can't run fails, so a missing setting or an untimed sink
# ends the script with a non-zero exit, as a late sink does.
proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach name {IN_DB REPORT_DIR CLOCK_CORNER CLOCK_INSERTION_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
set limit  $::env(CLOCK_INSERTION_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
    fail "CLOCK_INSERTION_LIMIT is '$limit', not a time in ps"
}

# One corner a session, as sign-off times it. The limit binds at each.
set corner_libraries {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES}
if {![dict exists $corner_libraries $corner]} {
    fail "CLOCK_CORNER is '$corner', not slow, typical or fast"
}
set libraries [dict get $corner_libraries $corner]
if {![info exists ::env($libraries)] || $::env($libraries) eq ""} {
    fail "$libraries is not set for the $corner corner"
}
set ::env(LIB_FILES) $::env($libraries)

# Wires are estimated from the placement or the global routes, or read from
# a SPEF file of the routed design.
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ne ""} {
    set parasitics $::env(CLOCK_PARASITICS)
} else {
    set parasitics placement
}
if {$parasitics ni {placement global_routing} && ![file readable $parasitics]} {
    fail "CLOCK_PARASITICS is '$parasitics', neither an estimate nor a readable SPEF file"
}

source [file dirname [info script]]/../flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}

# ----------------------------------------------------------------------------
#  Sinks by active edge
# ----------------------------------------------------------------------------

if {[llength [get_clocks -quiet $clock_name]] != 1} {
    fail "no clock $clock_name"
}

# The clock has the default waveform, falling at half the period.
set fall_time [expr {[get_property [get_clocks $clock_name] period] / 2.0}]

set sinks {}
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock_name -clock_pins] {
        dict set sinks [get_full_name $pin] $edge
    }
}
if {[dict size $sinks] == 0} {
    fail "no sinks of $clock_name"
}

# ----------------------------------------------------------------------------
#  Arrivals
# ----------------------------------------------------------------------------

# Latency is the arrival of the active edge less the time of that edge at
# the port, with derates, as the sign-off timer counts it.
set rows    {}
set untimed {}
dict for {name edge} $sinks {
    set pin   [get_pins $name]
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        lappend untimed $name
        continue
    }
    set offset [expr {$edge eq "fall" ? $fall_time : 0.0}]
    lappend rows [list $name $edge [expr {$early - $offset}] [expr {$late - $offset}]]
}

if {![llength $rows]} {
    fail "none of [dict size $sinks] sinks has an arrival"
}

set dump [open $::env(REPORT_DIR)/clock_insertion_${corner}_sinks.rpt w]
puts $dump [format "%-70s %4s %9s %9s" sink edge early late]
foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $dump [format "%-70s %4s %9.1f %9.1f" {*}$row]
}
close $dump

# ----------------------------------------------------------------------------
#  Summary
# ----------------------------------------------------------------------------

proc column_stats {rows index} {
    set values [lmap row $rows { lindex $row $index }]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}

set late_sinks {}
foreach row $rows {
    if {[lindex $row 3] > $limit} {
        lappend late_sinks $row
    }
}

set report [open $::env(REPORT_DIR)/clock_insertion_${corner}.rpt w]
puts $report "clock        $clock_name"
puts $report "corner       $corner"
puts $report "parasitics   $parasitics"
puts $report "sinks        [dict size $sinks]"
puts $report "limit        $limit ps"
puts $report ""
puts $report [format "%-7s %9s %9s %9s %9s" arrival lowest highest mean spread]
foreach check {early late} index {2 3} {
    lassign [column_stats $rows $index] low high mean
    puts $report [format "%-7s %9.1f %9.1f %9.1f %9.1f" $check $low $high $mean [expr {$high - $low}]]
}
puts $report ""
puts $report "latest sinks"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
    puts $report [format "  %-70s %9.1f" [lindex $row 0] [lindex $row 3]]
}
puts $report ""
puts $report "SRAM clock pins"
foreach row [lsort -index 0 $rows] {
    if {[string match */clk [lindex $row 0]]} {
        puts $report [format "  %-70s %9.1f %9.1f" [lindex $row 0] [lindex $row 2] [lindex $row 3]]
    }
}
puts $report ""
puts $report "untimed sinks             [llength $untimed]"
puts $report "sinks over $limit ps      [llength $late_sinks]"
close $report

set in [open $::env(REPORT_DIR)/clock_insertion_${corner}.rpt]
puts [read $in]
close $in

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

if {[llength $untimed]} {
    fail "[llength $untimed] sinks have no arrival, first [lindex $untimed 0]"
}
if {[llength $late_sinks]} {
    set worst [lindex [lsort -real -decreasing -index 3 $late_sinks] 0]
    fail [format "%d sinks over %s ps at %s, latest %s at %.1f ps" \
        [llength $late_sinks] $limit $corner [lindex $worst 0] [lindex $worst 3]]
}
puts "clock_report: PASS $corner, [dict size $sinks] sinks, latest [format %.1f [lindex [column_stats $rows 3] 1]] ps"
