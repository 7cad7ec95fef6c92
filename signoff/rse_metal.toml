# ============================================================================
#  rse_metal.toml                  Sign-off of the metal revision
# ============================================================================

# The revision's own budgets come first, so that they bind ahead of the
# locked entries for the same ports.
include = ["signoff/rse_eco.limits.toml", "signoff/rse.limits.toml"]
design  = "design_metal.json"

# The metal revision keeps the pins and port budgets of the second stepping
# and takes its constraints. Its design file names the patched copy of the
# sources in build/metal/src.
[vars]
layout   = "build/metal"
func_sdc = "constraints/rse_eco_func.sdc"

[files]
synth = "build/metal/synth/rse.v"
def   = "$layout/final.def"
gds   = "$layout/rse.gds"

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rse_eco_shift.sdc"]

# ----------------------------------------------------------------------------
#  Frozen base
# ----------------------------------------------------------------------------

# The metal revision starts from the change-order revision's final layout.
# Only M1 to M4 and the vias V1 to V3 between them may change: every cell in
# its place with the fill, the clock tree, the outline, the ports, the pins
# and their order, and all wiring on M5 to M9 and the vias V4 and above stay.
[frozen]
start  = "build/eco/final.def"
keep   = ["base_layers", "clock_tree", "outline", "ports", "pins", "pin_order"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only revision of the second stepping, whose masks of M1 to M4 and V1 to V3 alone change"

# ----------------------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------------------

# No cell is added or moved against the change-order revision.
[[goal]]
figure = "metal_cells_changed"
value  = "cells_added + cells_moved + cells_removed + cells_resized"
max    = 0

# ----------------------------------------------------------------------------
#  Faults
# ----------------------------------------------------------------------------

# The patched copy of the sources, with the frozen RTL put back, must fail the
# patched bench, so that a patch left out of the copy cannot pass.
[[fault]]
name  = "frozen_rtl_in_the_copy"
build = "cp rtl/rse_playback.sv rtl/rse_regs.sv build/metal/src/rtl/"
fails = "bench"

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["build/metal/src/sim/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

# scan_mode is left free, because the RTL already holds the reset bypass.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, every clock gate's test enable joins scan_en, and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
#  Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1*"]
modes  = ["func"]
reason = "asynchronous pin, sampled by the three-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset.stage1*"]
modes  = ["func"]
reason = "asynchronous pin, sampled by the three-flop APB reset synchronizer"

# The raw APB reset also masks the core's enables until the APB registers
# have been cleared, so it is synchronized into core_clk as a level.
[[crossing]]
scheme = "synchroniser"
from   = ["apb_rst_n"]
to     = ["u_regs.u_apb_live_sync.stage1*"]
modes  = ["func"]
reason = "asynchronous pin, a level that the core reads after two flops"

# ----------------------------------------------------------------------------
#  Configuration, apb_clk to core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ctrl_rec_en*", "u_regs.ctrl_pb_en*"]
to     = ["u_regs.u_ctrl_sync.stage1*"]
reason = "REC_EN and PB_EN, two independent levels, each through its own two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rec_base*", "u_regs.pb_base*", "u_regs.pb_count*"]
reason = "APB refuses a write to these registers while their enable is set, and the core copies them only on the synchronized rise of the enable"

# ----------------------------------------------------------------------------
#  Status handshake, core_clk and apb_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request*"]
to     = ["u_regs.u_request_sync.stage1*"]
reason = "request of the four-phase status handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge*"]
to     = ["u_regs.u_acknowledge_sync.stage1*"]
reason = "acknowledge of the four-phase status handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot*"]
reason = "the snapshot is loaded as acknowledge rises and holds until request has fallen, and APB copies it only while its request and the synchronized acknowledge are both high"

# ----------------------------------------------------------------------------
#  Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1,verilator+error+limit+100"
corner   = "SS"                    # every target of the specification is at SS

# The grid is fed at a bump array of 43.2 um, VDD and VSS alternating in a
# checkerboard, 8 rows of 6 centred on the die. Each bump has a 16 um pad on
# the nearest M9 strap of its net, given as points on the part of the strap
# under the pad. The points below are written by scripts/bump_sources.py
# from build/layout/final.def, and must be written again if the M9 straps move.
sources.VDD = [
  ["M9", 8.160, 14.220], ["M9", 8.160, 16.020], ["M9", 8.160, 17.820], ["M9", 8.160, 19.620],
  ["M9", 8.160, 21.420], ["M9", 8.160, 23.220], ["M9", 8.160, 25.020], ["M9", 8.160, 26.820],
  ["M9", 94.560, 14.220], ["M9", 94.560, 16.020], ["M9", 94.560, 17.820], ["M9", 94.560, 19.620],
  ["M9", 94.560, 21.420], ["M9", 94.560, 23.220], ["M9", 94.560, 25.020], ["M9", 94.560, 26.820],
  ["M9", 180.960, 14.220], ["M9", 180.960, 16.020], ["M9", 180.960, 17.820], ["M9", 180.960, 19.620],
  ["M9", 180.960, 21.420], ["M9", 180.960, 23.220], ["M9", 180.960, 25.020], ["M9", 180.960, 26.820],
  ["M9", 51.360, 57.420], ["M9", 51.360, 59.220], ["M9", 51.360, 61.020], ["M9", 51.360, 62.820],
  ["M9", 51.360, 64.620], ["M9", 51.360, 66.420], ["M9", 51.360, 68.220], ["M9", 51.360, 70.020],
  ["M9", 137.760, 57.420], ["M9", 137.760, 59.220], ["M9", 137.760, 61.020], ["M9", 137.760, 62.820],
  ["M9", 137.760, 64.620], ["M9", 137.760, 66.420], ["M9", 137.760, 68.220], ["M9", 137.760, 70.020],
  ["M9", 224.160, 57.420], ["M9", 224.160, 59.220], ["M9", 224.160, 61.020], ["M9", 224.160, 62.820],
  ["M9", 224.160, 64.620], ["M9", 224.160, 66.420], ["M9", 224.160, 68.220], ["M9", 224.160, 70.020],
  ["M9", 8.160, 100.620], ["M9", 8.160, 102.420], ["M9", 8.160, 104.220], ["M9", 8.160, 106.020],
  ["M9", 8.160, 107.820], ["M9", 8.160, 109.620], ["M9", 8.160, 111.420], ["M9", 8.160, 113.220],
  ["M9", 94.560, 100.620], ["M9", 94.560, 102.420], ["M9", 94.560, 104.220], ["M9", 94.560, 106.020],
  ["M9", 94.560, 107.820], ["M9", 94.560, 109.620], ["M9", 94.560, 111.420], ["M9", 94.560, 113.220],
  ["M9", 180.960, 100.620], ["M9", 180.960, 102.420], ["M9", 180.960, 104.220], ["M9", 180.960, 106.020],
  ["M9", 180.960, 107.820], ["M9", 180.960, 109.620], ["M9", 180.960, 111.420], ["M9", 180.960, 113.220],
  ["M9", 51.360, 143.820], ["M9", 51.360, 145.620], ["M9", 51.360, 147.420], ["M9", 51.360, 149.220],
  ["M9", 51.360, 151.020], ["M9", 51.360, 152.820], ["M9", 51.360, 154.620], ["M9", 51.360, 156.420],
  ["M9", 137.760, 143.820], ["M9", 137.760, 145.620], ["M9", 137.760, 147.420], ["M9", 137.760, 149.220],
  ["M9", 137.760, 151.020], ["M9", 137.760, 152.820], ["M9", 137.760, 154.620], ["M9", 137.760, 156.420],
  ["M9", 224.160, 143.820], ["M9", 224.160, 145.620], ["M9", 224.160, 147.420], ["M9", 224.160, 149.220],
  ["M9", 224.160, 151.020], ["M9", 224.160, 152.820], ["M9", 224.160, 154.620], ["M9", 224.160, 156.420],
  ["M9", 8.160, 187.020], ["M9", 8.160, 188.820], ["M9", 8.160, 190.620], ["M9", 8.160, 192.420],
  ["M9", 8.160, 194.220], ["M9", 8.160, 196.020], ["M9", 8.160, 197.820], ["M9", 8.160, 199.620],
  ["M9", 94.560, 187.020], ["M9", 94.560, 188.820], ["M9", 94.560, 190.620], ["M9", 94.560, 192.420],
  ["M9", 94.560, 194.220], ["M9", 94.560, 196.020], ["M9", 94.560, 197.820], ["M9", 94.560, 199.620],
  ["M9", 180.960, 187.020], ["M9", 180.960, 188.820], ["M9", 180.960, 190.620], ["M9", 180.960, 192.420],
  ["M9", 180.960, 194.220], ["M9", 180.960, 196.020], ["M9", 180.960, 197.820], ["M9", 180.960, 199.620],
  ["M9", 51.360, 230.220], ["M9", 51.360, 232.020], ["M9", 51.360, 233.820], ["M9", 51.360, 235.620],
  ["M9", 51.360, 237.420], ["M9", 51.360, 239.220], ["M9", 51.360, 241.020], ["M9", 51.360, 242.820],
  ["M9", 137.760, 230.220], ["M9", 137.760, 232.020], ["M9", 137.760, 233.820], ["M9", 137.760, 235.620],
  ["M9", 137.760, 237.420], ["M9", 137.760, 239.220], ["M9", 137.760, 241.020], ["M9", 137.760, 242.820],
  ["M9", 224.160, 230.220], ["M9", 224.160, 232.020], ["M9", 224.160, 233.820], ["M9", 224.160, 235.620],
  ["M9", 224.160, 237.420], ["M9", 224.160, 239.220], ["M9", 224.160, 241.020], ["M9", 224.160, 242.820],
  ["M9", 8.160, 273.420], ["M9", 8.160, 275.220], ["M9", 8.160, 277.020], ["M9", 8.160, 278.820],
  ["M9", 8.160, 280.620], ["M9", 8.160, 282.420], ["M9", 8.160, 284.220], ["M9", 8.160, 286.020],
  ["M9", 94.560, 273.420], ["M9", 94.560, 275.220], ["M9", 94.560, 277.020], ["M9", 94.560, 278.820],
  ["M9", 94.560, 280.620], ["M9", 94.560, 282.420], ["M9", 94.560, 284.220], ["M9", 94.560, 286.020],
  ["M9", 180.960, 273.420], ["M9", 180.960, 275.220], ["M9", 180.960, 277.020], ["M9", 180.960, 278.820],
  ["M9", 180.960, 280.620], ["M9", 180.960, 282.420], ["M9", 180.960, 284.220], ["M9", 180.960, 286.020],
  ["M9", 51.360, 316.620], ["M9", 51.360, 318.420], ["M9", 51.360, 320.220], ["M9", 51.360, 322.020],
  ["M9", 51.360, 323.820], ["M9", 51.360, 325.620], ["M9", 51.360, 327.420], ["M9", 51.360, 329.220],
  ["M9", 137.760, 316.620], ["M9", 137.760, 318.420], ["M9", 137.760, 320.220], ["M9", 137.760, 322.020],
  ["M9", 137.760, 323.820], ["M9", 137.760, 325.620], ["M9", 137.760, 327.420], ["M9", 137.760, 329.220],
  ["M9", 224.160, 316.620], ["M9", 224.160, 318.420], ["M9", 224.160, 320.220], ["M9", 224.160, 322.020],
  ["M9", 224.160, 323.820], ["M9", 224.160, 325.620], ["M9", 224.160, 327.420], ["M9", 224.160, 329.220],
]
sources.VSS = [
  ["M9", 48.360, 14.220], ["M9", 48.360, 16.020], ["M9", 48.360, 17.820], ["M9", 48.360, 19.620],
  ["M9", 48.360, 21.420], ["M9", 48.360, 23.220], ["M9", 48.360, 25.020], ["M9", 48.360, 26.820],
  ["M9", 134.760, 14.220], ["M9", 134.760, 16.020], ["M9", 134.760, 17.820], ["M9", 134.760, 19.620],
  ["M9", 134.760, 21.420], ["M9", 134.760, 23.220], ["M9", 134.760, 25.020], ["M9", 134.760, 26.820],
  ["M9", 221.160, 14.220], ["M9", 221.160, 16.020], ["M9", 221.160, 17.820], ["M9", 221.160, 19.620],
  ["M9", 221.160, 21.420], ["M9", 221.160, 23.220], ["M9", 221.160, 25.020], ["M9", 221.160, 26.820],
  ["M9", 5.160, 57.420], ["M9", 5.160, 59.220], ["M9", 5.160, 61.020], ["M9", 5.160, 62.820],
  ["M9", 5.160, 64.620], ["M9", 5.160, 66.420], ["M9", 5.160, 68.220], ["M9", 5.160, 70.020],
  ["M9", 91.560, 57.420], ["M9", 91.560, 59.220], ["M9", 91.560, 61.020], ["M9", 91.560, 62.820],
  ["M9", 91.560, 64.620], ["M9", 91.560, 66.420], ["M9", 91.560, 68.220], ["M9", 91.560, 70.020],
  ["M9", 177.960, 57.420], ["M9", 177.960, 59.220], ["M9", 177.960, 61.020], ["M9", 177.960, 62.820],
  ["M9", 177.960, 64.620], ["M9", 177.960, 66.420], ["M9", 177.960, 68.220], ["M9", 177.960, 70.020],
  ["M9", 48.360, 100.620], ["M9", 48.360, 102.420], ["M9", 48.360, 104.220], ["M9", 48.360, 106.020],
  ["M9", 48.360, 107.820], ["M9", 48.360, 109.620], ["M9", 48.360, 111.420], ["M9", 48.360, 113.220],
  ["M9", 134.760, 100.620], ["M9", 134.760, 102.420], ["M9", 134.760, 104.220], ["M9", 134.760, 106.020],
  ["M9", 134.760, 107.820], ["M9", 134.760, 109.620], ["M9", 134.760, 111.420], ["M9", 134.760, 113.220],
  ["M9", 221.160, 100.620], ["M9", 221.160, 102.420], ["M9", 221.160, 104.220], ["M9", 221.160, 106.020],
  ["M9", 221.160, 107.820], ["M9", 221.160, 109.620], ["M9", 221.160, 111.420], ["M9", 221.160, 113.220],
  ["M9", 5.160, 143.820], ["M9", 5.160, 145.620], ["M9", 5.160, 147.420], ["M9", 5.160, 149.220],
  ["M9", 5.160, 151.020], ["M9", 5.160, 152.820], ["M9", 5.160, 154.620], ["M9", 5.160, 156.420],
  ["M9", 91.560, 143.820], ["M9", 91.560, 145.620], ["M9", 91.560, 147.420], ["M9", 91.560, 149.220],
  ["M9", 91.560, 151.020], ["M9", 91.560, 152.820], ["M9", 91.560, 154.620], ["M9", 91.560, 156.420],
  ["M9", 177.960, 143.820], ["M9", 177.960, 145.620], ["M9", 177.960, 147.420], ["M9", 177.960, 149.220],
  ["M9", 177.960, 151.020], ["M9", 177.960, 152.820], ["M9", 177.960, 154.620], ["M9", 177.960, 156.420],
  ["M9", 48.360, 187.020], ["M9", 48.360, 188.820], ["M9", 48.360, 190.620], ["M9", 48.360, 192.420],
  ["M9", 48.360, 194.220], ["M9", 48.360, 196.020], ["M9", 48.360, 197.820], ["M9", 48.360, 199.620],
  ["M9", 134.760, 187.020], ["M9", 134.760, 188.820], ["M9", 134.760, 190.620], ["M9", 134.760, 192.420],
  ["M9", 134.760, 194.220], ["M9", 134.760, 196.020], ["M9", 134.760, 197.820], ["M9", 134.760, 199.620],
  ["M9", 221.160, 187.020], ["M9", 221.160, 188.820], ["M9", 221.160, 190.620], ["M9", 221.160, 192.420],
  ["M9", 221.160, 194.220], ["M9", 221.160, 196.020], ["M9", 221.160, 197.820], ["M9", 221.160, 199.620],
  ["M9", 5.160, 230.220], ["M9", 5.160, 232.020], ["M9", 5.160, 233.820], ["M9", 5.160, 235.620],
  ["M9", 5.160, 237.420], ["M9", 5.160, 239.220], ["M9", 5.160, 241.020], ["M9", 5.160, 242.820],
  ["M9", 91.560, 230.220], ["M9", 91.560, 232.020], ["M9", 91.560, 233.820], ["M9", 91.560, 235.620],
  ["M9", 91.560, 237.420], ["M9", 91.560, 239.220], ["M9", 91.560, 241.020], ["M9", 91.560, 242.820],
  ["M9", 177.960, 230.220], ["M9", 177.960, 232.020], ["M9", 177.960, 233.820], ["M9", 177.960, 235.620],
  ["M9", 177.960, 237.420], ["M9", 177.960, 239.220], ["M9", 177.960, 241.020], ["M9", 177.960, 242.820],
  ["M9", 48.360, 273.420], ["M9", 48.360, 275.220], ["M9", 48.360, 277.020], ["M9", 48.360, 278.820],
  ["M9", 48.360, 280.620], ["M9", 48.360, 282.420], ["M9", 48.360, 284.220], ["M9", 48.360, 286.020],
  ["M9", 134.760, 273.420], ["M9", 134.760, 275.220], ["M9", 134.760, 277.020], ["M9", 134.760, 278.820],
  ["M9", 134.760, 280.620], ["M9", 134.760, 282.420], ["M9", 134.760, 284.220], ["M9", 134.760, 286.020],
  ["M9", 221.160, 273.420], ["M9", 221.160, 275.220], ["M9", 221.160, 277.020], ["M9", 221.160, 278.820],
  ["M9", 221.160, 280.620], ["M9", 221.160, 282.420], ["M9", 221.160, 284.220], ["M9", 221.160, 286.020],
  ["M9", 5.160, 316.620], ["M9", 5.160, 318.420], ["M9", 5.160, 320.220], ["M9", 5.160, 322.020],
  ["M9", 5.160, 323.820], ["M9", 5.160, 325.620], ["M9", 5.160, 327.420], ["M9", 5.160, 329.220],
  ["M9", 91.560, 316.620], ["M9", 91.560, 318.420], ["M9", 91.560, 320.220], ["M9", 91.560, 322.020],
  ["M9", 91.560, 323.820], ["M9", 91.560, 325.620], ["M9", 91.560, 327.420], ["M9", 91.560, 329.220],
  ["M9", 177.960, 316.620], ["M9", 177.960, 318.420], ["M9", 177.960, 320.220], ["M9", 177.960, 322.020],
  ["M9", 177.960, 323.820], ["M9", 177.960, 325.620], ["M9", 177.960, 327.420], ["M9", 177.960, 329.220],
]

# ----------------------------------------------------------------------------
#  Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "cpl0_tlast", "cpl1_tlast"]
reason = "registers are word aligned, so the byte offset is ignored, and a completion unit ends at its sixteenth beat, so tlast is not needed"
