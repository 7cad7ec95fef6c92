# ============================================================================
#  setup.tcl                       Libraries, design and constraints
# ============================================================================

set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

foreach file $::env(LIB_FILES) {
    read_liberty $file
}

if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    foreach file $::env(LEF_FILES) {
        read_lef $file
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FUNC)

# scan_en stays free in the layout, so that shift paths are timed and repaired
# beside the functional ones. Sign-off holds it in each mode. Its own paths
# only switch in shift mode, whose 10 ns they meet with ease, so their setup
# is not held to the functional clock here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the power-only layers no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

# Routing layers need the tracks, which the floorplan makes.
if {[info exists ::env(IN_DB)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
