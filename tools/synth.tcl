# ============================================================================
#  synth.tcl                       Synthesis script for gatesyn
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------

# The first library sets the units, and the SRAM's view comes last.
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(LIB_FILES)
read_lef $::env(LEF_FILES)

# ----------------------------------------------------------------------------
#  Sources and rules
# ----------------------------------------------------------------------------

read_rtl -top $::env(DESIGN) $::env(RTL_FILES)

# Registers keep the names and values of the source, so that the register
# check of sign-off can follow them, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf gates sit one level below the branch gates, never deeper.
if {$::env(LEAF_CLOCK_GATING)} {
    unset_dont_use $::env(CLOCK_GATE_CELL)
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 8
}

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# The branch gates stay as written, the always-on one included.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
#  Build and write
# ----------------------------------------------------------------------------

# The stages and hints lead the equivalence check through the clock gates.
set hints [file dirname $::env(NETLIST)]/hints
synthesize -effort $::env(SYNTH_EFFORT) -stages $hints
write_hints $hints

set reports $::env(REPORT_DIR)
report_results > $reports/synth_results.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
stat -flat > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt

write_netlist $::env(NETLIST)
