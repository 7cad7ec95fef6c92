# ============================================================================
#  layout_hooks.tcl                Layout tool steps beyond OpenROAD
# ============================================================================

# Steps that the layout scripts name by purpose. Each one here uses a command
# of laypnr's own, which stock OpenROAD lacks.

# Resizes and rebalances a built tree after edits to its leaves.
proc rebalance_clock_tree {max_slew} {
    repair_clock_tree -max_slew $max_slew -no_timing
}

# Repairs setup and hold on the routed design in rounds of extraction,
# resizing, buffering and incremental routing, and takes back a round that
# makes things worse.
proc repair_routed_design {rules setup_margin hold_margin} {
    repair_routed_timing \
        -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin \
        -hold_margin  $hold_margin
}

# Counts the router's rule violations on the routed design into a report,
# without routing.
proc check_routed_rules {report} {
    detailed_route -check_only -output_drc $report -verbose 0
}

# As rebalance_clock_tree, on routed clock nets, which are routed and
# extracted again.
proc rebalance_routed_clock_tree {max_slew rules} {
    repair_clock_tree -max_slew $max_slew -no_timing \
        -extract_args [list -ext_model_file $rules]
}

# Repairs only the ends that miss, for a change order on a routed design:
# setup a few cells at a time, with the logic and the registers kept, and
# hold only where it misses its margin, with no padding of ends that meet it.
proc repair_misses {setup_margin hold_margin} {
    repair_timing -setup -setup_margin $setup_margin -few_cells -skip_remap -copy_registers off
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
