# ============================================================================
#  rse_eco.limits.toml             Change-order budgets of the second stepping
# ============================================================================

# The NVMe bridge lies farther off in the second stepping, so egress and
# completions keep 52% of the core period outside the block in place of 45%.
# This file is included ahead of the locked limits, whose first matching
# entry would otherwise bind.
[[timing.port]]
name       = ["egr0_*", "egr1_*", "cpl0_*", "cpl1_*"]
modes      = ["func"]
input_pct  = [0, 52]
output_pct = [0, 52]
