# ============================================================================
#  global_place.tcl                Timing-driven global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

source [file dirname [info script]]/reports.tcl
