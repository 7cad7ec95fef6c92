# ============================================================================
#  final.tcl                       Final DEF, netlist and constraints
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Fillers hold no logic, so the netlist leaves them out.
write_def $::env(OUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(OUT_DEF)].v
write_sdc [file rootname $::env(OUT_DEF)].sdc
write_db $::env(OUT_DB)
