# ============================================================================
# pair_ihp.limits.toml
# Two abutted Loches-IRC instances, IHP product
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 1200                       # twice the estimate of 600 port buffers at this level

[limits]
ir_drop_pct = 0.6                  # row share of the 2% rail limit

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 5.208
uncertainty_ns = [0.050, 0.157]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.416
uncertainty_ns = [0.050, 0.313]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.050, 1.200]
