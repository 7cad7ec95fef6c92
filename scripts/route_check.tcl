# ============================================================================
#  route_check.tcl                 Routed layout against the landing rules
# ============================================================================

# A check that can't run fails, as a miss does: a missing setting or file, an
# unread report or a design without the objects that it counts.
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}

proc stop {message} {
    puts "FAIL  $message, so the checks can't run"
    exit 1
}

proc examples {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange $items 0 3] {, }]"
}

foreach name {IN_DB SPEF DRC_REPORT PENDING FAST_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not given"
    }
}
foreach name {IN_DB SPEF DRC_REPORT PENDING} {
    if {![file readable $::env($name)]} {
        stop "$name $::env($name) can't be read"
    }
}

# Pending keys without a colon belong to the project's own checks.
set pending {}
set in [open $::env(PENDING)]
while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
        lappend pending $key
    }
}
close $in

source [file dirname [info script]]/../flow/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The AND gates on the scan ports keep scan_in off the chains outside scan
# mode, so the functional constraints hide the paths from scan_in to the
# first flops. They are timed with scan_mode free, as the routed repair
# times them.
unset_case_analysis [get_ports scan_mode]
set_false_path -setup -from [get_ports scan_mode]

set core [$block getCoreArea]

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    stop "the design has no macro"
}

set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "$name faces [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
if {[llength $illegal]} {
    fail "[llength $illegal] macro faults[examples $illegal]"
} else {
    puts "ok    [llength $macros] macros placed, inside the core, R0 or MY, apart"
}

# ----------------------------------------------------------------------------
#  Supplies
# ----------------------------------------------------------------------------

set open_supplies {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
        lappend open_supplies "net $name has no grid"
    }
}
if {!$supply_pins} {
    stop "no supply pin was found"
}
if {[llength $open_supplies]} {
    fail "[llength $open_supplies] supply pins unconnected[examples $open_supplies]"
} else {
    puts "ok    $supply_pins supply pins on VDD and VSS"
}

# ----------------------------------------------------------------------------
#  Signal routing
# ----------------------------------------------------------------------------

set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
if {!$routed} {
    stop "no routed signal net was found"
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] nets without wires[examples $unrouted]"
} else {
    puts "ok    $routed signal nets routed"
}

# The router writes one entry a violation.
set violations 0
set in [open $::env(DRC_REPORT)]
while {[gets $in line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $in
if {$violations && "router_drc" ni $pending} {
    fail "$violations router DRC violations, and signoff/pending lists none"
} else {
    puts "ok    $violations router DRC violations"
}

# ----------------------------------------------------------------------------
#  Slack
# ----------------------------------------------------------------------------

# Unconstrained endpoints and constraints that match nothing are the early
# sign-off run's to find, on the same constraints.

read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

foreach corner {slow fast} {
    foreach {check key} {max routed_setup_slack min routed_hold_slack} {
        set slack [worst_slack -$check -corner $corner]
        set line [format "%s slack at %s %.1f ps" [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack]
        if {$slack < 0 && $key ni $pending} {
            fail "$line, and signoff/pending has no $key row"
        } else {
            puts "ok    $line"
        }
    }
}

puts "route_check: $failures failures"
exit [expr {$failures ? 1 : 0}]
