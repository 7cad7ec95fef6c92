# ============================================================================
#  metal_load.tcl                  Spliced DEF into a database
# ============================================================================

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $::env(IN_DEF)

# DEF keeps no optimization marks, so the spares get theirs again.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

write_db $::env(OUT_DB)
