# ============================================================================
#  detail_place.tcl                Legal placement and its reports
# ============================================================================

source [file dirname [info script]]/setup.tcl

detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DEF)].v

source [file dirname [info script]]/reports.tcl
