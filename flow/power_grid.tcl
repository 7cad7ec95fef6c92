# ============================================================================
#  power_grid.tcl                  Rails, straps, mesh and SRAM grids
# ============================================================================

source [file dirname [info script]]/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
#  Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 along the rows, upright M5 straps that pick them up,
# then M6 and M7 straps and an M8 and M9 mesh, which no signal uses.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Closer cuts break the spacing rules of V6 and V8 at sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
#  SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are M4 stripes across the macro. Upright M5 straps cross
# them and reach the core grid's M6. The straps keep 2 um off both side
# edges, so the M4 signal pins stay free whichever way the macro faces.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.0 -pitch 4.0 -offset 2.0 -number_of_straps 7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
