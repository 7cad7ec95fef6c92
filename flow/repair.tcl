# ============================================================================
#  repair.tcl                      Port buffers, electrical and setup repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

source [file dirname [info script]]/reports.tcl
