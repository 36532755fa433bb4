# ============================================================================
# pair_ihp.toml
# Two abutted Loches-IRC instances sign-off, IHP product
# ============================================================================

include = "signoff/pair_ihp.limits.toml"
design  = "designs/pair_ihp.json"

# The chip divides reg_clk from clk, with rising edges that coincide
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/synth/pair_ihp/loches_irc_pair.v"
def   = "build/pnr/pair_ihp/final.def"
gds   = "build/pnr/pair_ihp/final.gds"

# ----------------------------------------------------------------------------
# Hardened block
# ----------------------------------------------------------------------------

[[macro]]
name   = "loches_irc"
lef    = "build/pnr/irc_ihp/loches_irc.lef"
gds    = "build/pnr/irc_ihp/final.gds"
lib    = { slow = "build/pnr/irc_ihp/loches_irc_slow.lib", typical = "build/pnr/irc_ihp/loches_irc_typical.lib", fast = "build/pnr/irc_ihp/loches_irc_fast.lib" }
report = "build/signoff/irc_ihp/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pair_func.sdc"]
vars = { IRC_KIT = "ihp" }

[[mode]]
name = "shift"
sdc  = ["constraints/pair_shift.sdc"]
vars = { IRC_KIT = "ihp" }

# ----------------------------------------------------------------------------
# Port environment and the project's own budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Derived from the block's budgets, moved by the planned insertion and ring
# clock delay of 2.250 ns until the routed block gives the measured figure
[[timing.port]]
name      = "pt_in_*"
modes     = ["func"]
input_ns  = [0, 4.854]

[[timing.port]]
name      = "pt_out_*"
modes     = ["func"]
output_ns = [0, 0.354]

[[timing.port]]
name      = ["c0_br0_*", "c0_br1_*", "c1_br0_*", "c1_br1_*"]
modes     = ["func"]
input_ns  = [0, 5.115]
output_ns = [0, 0.615]

[[timing.port]]
name      = ["c0_sym_*", "c1_sym_*"]
modes     = ["func"]
input_ns  = [0, 4.594]
output_ns = [0, 0.094]

[[timing.port]]
name      = ["c0_cfg_*", "c1_cfg_*"]
modes     = ["func"]
input_ns  = [0, 6.417]
output_ns = [0, 1.917]

[[timing.port]]
name      = ["c0_scan_in*", "c0_scan_out*", "c1_scan_in*", "c1_scan_out*"]
modes     = ["func"]
input_ns  = [0, 4.854]
output_ns = [0, 0.354]

[[timing.port]]
name      = "pt_in_*"
modes     = ["shift"]
input_ns  = [0, 22.250]

[[timing.port]]
name      = "pt_out_*"
modes     = ["shift"]
output_ns = [0, 17.750]

[[timing.port]]
name      = ["c0_br0_*", "c0_br1_*", "c1_br0_*", "c1_br1_*"]
modes     = ["shift"]
input_ns  = [0, 24.250]
output_ns = [0, 19.750]

[[timing.port]]
name      = ["c0_sym_*", "c1_sym_*"]
modes     = ["shift"]
input_ns  = [0, 20.250]
output_ns = [0, 15.750]

[[timing.port]]
name      = ["c0_cfg_*", "c1_cfg_*"]
modes     = ["shift"]
input_ns  = [0, 18.250]
output_ns = [0, 13.750]

[[timing.port]]
name      = ["c0_scan_in*", "c0_scan_out*", "c1_scan_in*", "c1_scan_out*"]
modes     = ["shift"]
input_ns  = [0, 22.250]
output_ns = [0, 17.750]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode passes the reset pins around their synchronizers, and the tester holds them steady through shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["c0_scan_in*", "c0_scan_out*", "c1_scan_in*", "c1_scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
