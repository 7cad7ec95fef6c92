# ============================================================================
#  rse.toml                        Sign-off configuration of the rse level
# ============================================================================

include = "signoff/rse.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/rse.v"
def   = "build/layout/final.def"
gds   = "build/layout/rse.gds"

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

# The grid is fed at C4 bumps on the M9 straps, VDD and VSS alternating in a
# checkerboard of 43.2 um, two strap pitches and the nearest to 50 um that
# stays on the straps. Each bump is one point, with no credit for its pad.
# The points fit the 246.564 by 343.44 um die: columns on strap pairs 0, 2 to
# 10 (VSS at 5.16 + 21.6 k um, VDD 2.6 um east), rows from y = 20.52 um.
sources.VDD = [
  ["M9",   7.76,  20.52], ["M9",  94.16,  20.52], ["M9", 180.56,  20.52],
  ["M9",  50.96,  63.72], ["M9", 137.36,  63.72], ["M9", 223.76,  63.72],
  ["M9",   7.76, 106.92], ["M9",  94.16, 106.92], ["M9", 180.56, 106.92],
  ["M9",  50.96, 150.12], ["M9", 137.36, 150.12], ["M9", 223.76, 150.12],
  ["M9",   7.76, 193.32], ["M9",  94.16, 193.32], ["M9", 180.56, 193.32],
  ["M9",  50.96, 236.52], ["M9", 137.36, 236.52], ["M9", 223.76, 236.52],
  ["M9",   7.76, 279.72], ["M9",  94.16, 279.72], ["M9", 180.56, 279.72],
  ["M9",  50.96, 322.92], ["M9", 137.36, 322.92], ["M9", 223.76, 322.92],
]
sources.VSS = [
  ["M9",  48.36,  20.52], ["M9", 134.76,  20.52], ["M9", 221.16,  20.52],
  ["M9",   5.16,  63.72], ["M9",  91.56,  63.72], ["M9", 177.96,  63.72],
  ["M9",  48.36, 106.92], ["M9", 134.76, 106.92], ["M9", 221.16, 106.92],
  ["M9",   5.16, 150.12], ["M9",  91.56, 150.12], ["M9", 177.96, 150.12],
  ["M9",  48.36, 193.32], ["M9", 134.76, 193.32], ["M9", 221.16, 193.32],
  ["M9",   5.16, 236.52], ["M9",  91.56, 236.52], ["M9", 177.96, 236.52],
  ["M9",  48.36, 279.72], ["M9", 134.76, 279.72], ["M9", 221.16, 279.72],
  ["M9",   5.16, 322.92], ["M9",  91.56, 322.92], ["M9", 177.96, 322.92],
]

# ----------------------------------------------------------------------------
#  Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "cpl0_tlast", "cpl1_tlast"]
reason = "registers are word aligned, so the byte offset is ignored, and a completion unit ends at its sixteenth beat, so tlast is not needed"
