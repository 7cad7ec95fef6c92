# ============================================================================
#  rse.toml                        Sign-off configuration of the rse level
# ============================================================================

include = "signoff/rse.limits.toml"
design  = "design.json"

[files]
synth = "build/rse/synth/rse.v"
def   = "build/rse/final/rse.def"
gds   = "build/rse/final/rse.gds"

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rse_shift.sdc"]

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
