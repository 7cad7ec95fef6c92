# ============================================================================
#  rse.limits.toml                 Dianthus-RSE specification limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 160000                     # ceiling: twice the planned 80,000 cells

[limits]
ir_drop_pct = 3                    # each rail, SRAMs at 1.8 mW each

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
macro_mw.fakeram7_64x256 = 1.8

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.7407            # 1.35 GHz
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["ing_*", "pb_*", "rdq_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["egr0_*", "egr1_*", "cpl0_*", "cpl1_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["apb_*"]
modes      = ["func"]
input_ns   = [0, 4.0]
output_ns  = [0, 4.0]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
#  Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_record_gbps"       # ingest, one 256-bit beat a cycle
min    = 345.6

[[goal]]
figure = "bench_playback_gbps"     # playback port, completions keeping up
min    = 345.6

[[goal]]
figure = "bench_hol_latency_cycles"
max    = 6

# Outline fixed at RTL freeze: 242.244 x 339.12 um core at 63% utilization,
# 1.4:1 with the north-south side longer, 2.16 um margin, 246.564 x 343.44 um die
[[goal]]
figure = "die_area_um2"
max    = 84680
