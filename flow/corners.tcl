# ============================================================================
#  corners.tcl                     Slow and fast corners ahead of setup
# ============================================================================

# The SRAM has a typical view only, and both corners use it.
define_corners slow fast
foreach file $::env(LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}

# setup.tcl reads one list of libraries without a corner, which is an error
# once corners exist, so it sees an empty list and the rest of it runs as usual.
set slow_libraries $::env(LIB_FILES)
set ::env(LIB_FILES) {}
source [file dirname [info script]]/setup.tcl
set ::env(LIB_FILES) $slow_libraries

# ----------------------------------------------------------------------------
#  Slack by corner
# ----------------------------------------------------------------------------

# Appends one titled table of setup and hold slack at both corners to a file.
proc corner_summary {file title} {
    set out [open $file a]
    puts $out "# $title"
    puts $out [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner {slow fast} {
        puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $out
}
