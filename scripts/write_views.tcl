# ============================================================================
#  write_views.tcl                 Hand-off views of a routed revision
# ============================================================================

proc fail {message} {
    puts "write_views: FAIL $message"
    exit 1
}

foreach name {IN_DB VIEW_STEP VIEW_DIR LIB_FILES PLATFORM_DIR DESIGN THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(IN_DB)]} {
    fail "IN_DB file '$::env(IN_DB)' can't be read"
}

set step    $::env(VIEW_STEP)
set design  $::env(DESIGN)
set out_dir $::env(VIEW_DIR)

switch -- $step {
    layout      { set needed {VIEW_SPEF} }
    constraints { set needed {VIEW_SPEF VIEW_MODE MODE_SDC} }
    timing      { set needed {VIEW_SPEF VIEW_MODE MODE_SDC VIEW_CORNER VIEW_LIBRARY} }
    default     { fail "VIEW_STEP is '$step', not layout, constraints or timing" }
}
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set for the $step step"
    }
}

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# One corner's libraries a session. With several corners loaded, the fast
# model takes the slow clock-to-output, which hides hold misses at the top.
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(IN_DB)

# Wire values for any net outside the extraction
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
#  Parasitics and abstract
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so one extraction serves
# every corner.
if {$step eq "layout"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef

    # Every layer that the block uses is blocked whole over the die. Only
    # the pins and the M9 supply straps are open to the top.
    write_abstract_lef -bloat_occupied_layers $out_dir/lef/$design.lef

    puts "write_views: wrote $spef and $out_dir/lef/$design.lef"
    exit 0
}

# ----------------------------------------------------------------------------
#  Mode constraints
# ----------------------------------------------------------------------------

if {![file readable $::env(MODE_SDC)]} {
    fail "MODE_SDC file '$::env(MODE_SDC)' can't be read"
}
if {![file readable $spef]} {
    fail "VIEW_SPEF file '$spef' can't be read"
}
set mode $::env(VIEW_MODE)

# The port budgets take their reference register from the built tree, so the
# clocks must be propagated before the constraints are read.
read_spef $spef
set ::clock_tree_built 1

if {$step eq "constraints"} {
    read_sdc $::env(MODE_SDC)
    write_sdc $out_dir/sdc/${design}_$mode.sdc
    puts "write_views: wrote $out_dir/sdc/${design}_$mode.sdc"
    exit 0
}

# ----------------------------------------------------------------------------
#  Timing model
# ----------------------------------------------------------------------------

# The ports' driving cell would be counted into every arc of the model, and
# the top adds its own drivers, so the model is written without it. A
# command may run over continuation lines.
set in [open $::env(MODE_SDC)]
set lines [split [read $in] \n]
close $in

set kept    {}
set dropped 0
set skip    0
foreach line $lines {
    if {!$skip && [regexp {^\s*set_driving_cell\M} $line]} {
        set skip 1
        incr dropped
    }
    if {$skip} {
        set skip [string match {*\\} [string trimright $line]]
        continue
    }
    lappend kept $line
}

set model_sdc $out_dir/work/${design}_${mode}_model.sdc
file mkdir [file dirname $model_sdc]
set out [open $model_sdc w]
puts -nonewline $out [join $kept \n]
close $out
puts "write_views: $dropped set_driving_cell commands left out of $::env(MODE_SDC)"

read_sdc $model_sdc

if {[llength [get_clocks -quiet core_clk]] != 1 || [llength [get_clocks -quiet apb_clk]] != 1} {
    fail "$model_sdc defines no core_clk or apb_clk"
}

set corner  $::env(VIEW_CORNER)
set library $::env(VIEW_LIBRARY)
set model   $out_dir/lib/${library}.lib
write_timing_model -library_name $library -cell_name $design $model

report_checks -path_delay max -digits 1 -format end -group_path_count 5 \
    > $out_dir/work/${library}_setup.rpt
report_checks -path_delay min -digits 1 -format end -group_path_count 5 \
    > $out_dir/work/${library}_hold.rpt

puts [format "write_views: wrote %s, %s at %s, setup %.1f ps, hold %.1f ps" $model $mode $corner \
    [worst_slack -max] [worst_slack -min]]
