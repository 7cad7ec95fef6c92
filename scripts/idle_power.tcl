# ============================================================================
#  idle_power.tcl                  Idle power against full-load power
# ============================================================================

proc fail {message} {
    puts "idle_power: FAIL $message"
    exit 1
}

foreach name {IN_DB PARASITICS WORKLOAD_ACTIVITY IDLE_ACTIVITY ACTIVITY_SCOPE
              POWER_LIB_FILES IDLE_POWER_LIMIT REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {IN_DB PARASITICS WORKLOAD_ACTIVITY IDLE_ACTIVITY} {
    if {![file readable $::env($name)]} {
        fail "$name file '$::env($name)' can't be read"
    }
}
set limit $::env(IDLE_POWER_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
    fail "IDLE_POWER_LIMIT is '$limit', not a percentage"
}

# Both runs are read at the corner of POWER_LIB_FILES. The flow gives the
# slow corner, at which the specification states its targets, and where
# leakage weighs most in the idle run.
set ::env(LIB_FILES) $::env(POWER_LIB_FILES)
source [file dirname [info script]]/../flow/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(PARASITICS)

# ----------------------------------------------------------------------------
#  Activity
# ----------------------------------------------------------------------------

# The simulator writes one record a net of the netlist, but the power
# engine reads activity by pin. Each net's record is copied to every cell
# pin and port on that net, and the copy is read back as SAIF.
proc saif_name {name} {
    regsub -all {[^A-Za-z0-9_]} $name {\\&}
}

proc load_activity {run file} {
    global block
    set scope [split $::env(ACTIVITY_SCOPE) /]
    set in [open $file]
    set path {}
    set timescale ""
    set duration 0
    set records {}
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(TIMESCALE\s+(.*)\)$} $line -> timescale]} {
            continue
        }
        if {[regexp {^\(DURATION\s+(\S+)\)$} $line -> duration]} {
            continue
        }
        if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
            lappend path [regsub -all {\\(.)} $name {\1}]
            continue
        }
        if {$line eq "(NET"} {
            lappend path ""
            continue
        }
        if {$line eq ")"} {
            set path [lrange $path 0 end-1]
            continue
        }
        if {$path eq [concat $scope [list ""]] && [regexp {^\((\S+)\s+(.*)\)$} $line -> name states]} {
            dict set records [regsub -all {\\(.)} $name {\1}] $states
        }
    }
    close $in
    if {$timescale eq "" || ![string is double -strict $duration] || $duration <= 0} {
        fail "$run: $file has no timescale or no duration"
    }
    if {![dict size $records]} {
        fail "$run: $file holds no net under $::env(ACTIVITY_SCOPE)"
    }

    set pins    {}
    set ports   {}
    set missing 0
    set unknown 0
    dict for {name states} $records {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            incr missing
            continue
        }
        if {[regexp {\(TX\s+([0-9]+)\)} $states -> x_time] && $x_time > 0} {
            incr unknown
        }
        foreach iterm [$net getITerms] {
            dict lappend pins [[$iterm getInst] getName] "([[$iterm getMTerm] getName] $states)"
        }
        foreach bterm [$net getBTerms] {
            lappend ports "([$bterm getName] $states)"
        }
    }

    set copy [file rootname $file]_pins.saif
    set out [open $copy w]
    puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
    puts $out "(TIMESCALE $timescale)\n(DURATION $duration)"
    foreach level $scope {
        puts $out "(INSTANCE [saif_name $level]"
    }
    puts $out "(NET"
    foreach port $ports {
        puts $out [saif_name_record $port]
    }
    puts $out ")"
    set count [llength $ports]
    dict for {inst pin_records} $pins {
        puts $out "(INSTANCE [saif_name $inst]\n(NET"
        foreach record $pin_records {
            puts $out [saif_name_record $record]
            incr count
        }
        puts $out ")\n)"
    }
    puts $out [string repeat ")\n" [llength $scope]])
    close $out

    read_saif -scope $::env(ACTIVITY_SCOPE) $copy
    return [list nets [dict size $records] missing $missing unknown $unknown pins $count]
}

# A record is "(name states)", and only its name needs escaping.
proc saif_name_record {record} {
    regexp {^\((\S+)\s+(.*)\)$} $record -> name states
    return "([saif_name $name] $states)"
}

# Pins that can carry activity: signal pins on a net, ports included.
set connected [llength [$block getBTerms]]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            incr connected
        }
    }
}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr signal_nets
    }
}

# ----------------------------------------------------------------------------
#  Window
# ----------------------------------------------------------------------------

proc port_activity {name} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        fail "no port $name"
    }
    lassign [get_property $port activity] density duty origin
    if {$origin ne "saif"} {
        fail "port $name has activity from '$origin', not from the simulation"
    }
    list $density $duty
}

# Full load must record and play back throughout; idle must do neither, with
# the register port still running.
proc check_window {run} {
    set faults {}
    if {$run eq "workload"} {
        foreach port {ing_tready pb_tvalid} {
            lassign [port_activity $port] density duty
            if {$duty < 0.9} {
                lappend faults [format "%s high %.0f%% of the window" $port [expr {100.0 * $duty}]]
            }
        }
    } else {
        foreach port {ing_tready pb_tvalid egr0_tvalid egr1_tvalid rdq_valid} {
            lassign [port_activity $port] density duty
            if {$duty > 0 || $density > 0} {
                lappend faults "$port is not held low"
            }
        }
        lassign [port_activity apb_penable] density duty
        if {$density <= 0} {
            lappend faults "apb_penable never toggles"
        }
    }
    if {[llength $faults]} {
        fail "$run window: [join $faults {, }]"
    }
}

# ----------------------------------------------------------------------------
#  Power
# ----------------------------------------------------------------------------

# Standard cells are every group but the macros.
proc group_power {} {
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> group internal switching leakage total]} {
            dict set groups $group $total
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
            fail "report_power gave no $group row"
        }
    }
    return $groups
}

set results {}
set pin_counts {}
foreach run {workload idle} file [list $::env(WORKLOAD_ACTIVITY) $::env(IDLE_ACTIVITY)] {
    set stats [load_activity $run $file]
    check_window $run
    dict set stats power [group_power]
    dict set results $run $stats
    lappend pin_counts [dict get $stats pins]
}

# The second run must cover exactly the pins of the first, or some pins
# would keep the first run's activity.
if {[lindex $pin_counts 0] != [lindex $pin_counts 1]} {
    fail "the runs annotate [join $pin_counts { and }] pins"
}

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORT_DIR)/idle_power.rpt w]
puts $report "libraries    [file tail [lindex $::env(POWER_LIB_FILES) 0]] and the rest of POWER_LIB_FILES"
puts $report "parasitics   $::env(PARASITICS)"
puts $report "limit        $limit% of full load"
puts $report ""
puts $report [format "%-9s %8s %8s %8s %8s %10s %10s %10s" run nets missing "at X" pins \
    "cells mW" "macros mW" "total mW"]
foreach run {workload idle} {
    set stats [dict get $results $run]
    set power [dict get $stats power]
    set cells [expr {[dict get $power Total] - [dict get $power Macro]}]
    dict set results $run cells $cells
    puts $report [format "%-9s %8d %8d %8d %8d %10.3f %10.3f %10.3f" $run \
        [dict get $stats nets] [dict get $stats missing] [dict get $stats unknown] [dict get $stats pins] \
        [expr {1e3 * $cells}] [expr {1e3 * [dict get $power Macro]}] [expr {1e3 * [dict get $power Total]}]]
}
set share [expr {100.0 * [lindex $pin_counts 0] / $connected}]
set ratio [expr {100.0 * [dict get $results idle cells] / [dict get $results workload cells]}]
puts $report ""
puts $report [format "signal nets  %d in the design" $signal_nets]
puts $report [format "annotated    %d of %d connected pins, %.2f%%" [lindex $pin_counts 0] $connected $share]
puts $report [format "idle ratio   %.2f%%" $ratio]
close $report

set in [open $::env(REPORT_DIR)/idle_power.rpt]
puts [read $in]
close $in

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

# A ratio over pins left at default activity would mean nothing.
if {$share < 99.0} {
    fail [format "only %.2f%% of the connected pins have simulated activity" $share]
}
# Data registers without a reset can stay unknown until they first take
# known data. A few such nets are expected, many mean a broken reset.
foreach run {workload idle} {
    set unknown [dict get $results $run unknown]
    if {$unknown > 0.02 * [dict get $results $run nets]} {
        fail "$run: $unknown nets are unknown for part of the window"
    }
}
if {[dict get $results workload missing] || [dict get $results idle missing]} {
    fail "the activity names nets that the design lacks, so it comes from another netlist"
}
if {[dict get $results workload cells] <= 0} {
    fail "no standard-cell power at full load"
}
if {$ratio > $limit} {
    fail [format "idle standard-cell power is %.2f%% of full load, over %s%%" $ratio $limit]
}
puts [format "idle_power: PASS idle at %.2f%% of full load (%.3f of %.3f mW), limit %s%%" $ratio \
    [expr {1e3 * [dict get $results idle cells]}] [expr {1e3 * [dict get $results workload cells]}] $limit]
