# ============================================================================
# pair_asap7.limits.toml
# Two abutted Loches-IRC instances, ASAP7 product
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 1200                       # twice the estimate of 600 port buffers at this level

[limits]
ir_drop_pct = 1.0                  # row share of the 3% rail limit

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]
