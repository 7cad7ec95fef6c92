# ============================================================================
#  changes.tcl                     Frozen tree, change and report counts
# ============================================================================

# The tree's nets and the cells that drive them are marked, so that no
# repair sizes, buffers or moves them. release_clock_tree takes the marks off
# again before the database is saved.
proc hold_clock_tree {} {
    set ::tree_objects {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lappend ::tree_objects $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ::tree_objects [$iterm getInst]
            }
        }
    }
    foreach object $::tree_objects {
        $object setDoNotTouch 1
    }
}

proc release_clock_tree {} {
    foreach object $::tree_objects {
        $object setDoNotTouch 0
    }
}

# Master, place and orientation of every cell, by name
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Cells added, resized, moved and removed since the states were taken
proc count_changes {before} {
    set after [cell_states]
    set counts {added 0 resized 0 moved 0 removed 0}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict incr counts added
            continue
        }
        set old [dict get $before $name]
        if {[lindex $state 0] ne [lindex $old 0]} {
            dict incr counts resized
        }
        if {[lrange $state 1 end] ne [lrange $old 1 end]} {
            dict incr counts moved
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict incr counts removed
        }
    }
    return $counts
}

# Appends the counts to a report, one line each.
proc record_changes {file counts} {
    set out [open $file a]
    puts $out ""
    dict for {name count} $counts {
        puts $out [format "%-10s %d" $name $count]
    }
    close $out
}

# Lines of a report that match the pattern. A missing report is an error,
# so the stages delete theirs before the step that writes it.
proc count_entries {file pattern} {
    if {![file exists $file]} {
        error "no report $file"
    }
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match $pattern $line]} {
            incr count
        }
    }
    close $in
    return $count
}
