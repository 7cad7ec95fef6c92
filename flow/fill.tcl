# ============================================================================
#  fill.tcl                        Filler cells and supply connections
# ============================================================================

source [file dirname [info script]]/setup.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
