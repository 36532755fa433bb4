# ============================================================================
# pair_asap7.toml
# Two abutted Loches-IRC instances sign-off, ASAP7 product
# ============================================================================

include = "signoff/pair_asap7.limits.toml"
design  = "designs/pair_asap7.json"

# The chip divides reg_clk from clk, with rising edges that coincide
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/synth/pair_asap7/loches_irc_pair.v"
def   = "build/pnr/pair_asap7/final.def"
gds   = "build/pnr/pair_asap7/final.gds"

# ----------------------------------------------------------------------------
# Hardened block
# ----------------------------------------------------------------------------

[[macro]]
name   = "loches_irc"
lef    = "build/pnr/irc_asap7/loches_irc.lef"
gds    = "build/pnr/irc_asap7/final.gds"
lib    = { slow = "build/pnr/irc_asap7/loches_irc_slow.lib", typical = "build/pnr/irc_asap7/loches_irc_typical.lib", fast = "build/pnr/irc_asap7/loches_irc_fast.lib" }
report = "build/signoff/irc_asap7/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pair_func.sdc"]
vars = { IRC_KIT = "asap7" }

[[mode]]
name = "shift"
sdc  = ["constraints/pair_shift.sdc"]
vars = { IRC_KIT = "asap7" }

# ----------------------------------------------------------------------------
# Port environment and the project's own budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Derived from the block's budgets, moved by the planned insertion and ring
# clock delay of 0.330 ns until the routed block gives the measured figure
[[timing.port]]
name      = "pt_in_*"
modes     = ["func"]
input_ns  = [0, 0.830]

[[timing.port]]
name      = "pt_out_*"
modes     = ["func"]
output_ns = [0, 0.170]

[[timing.port]]
name      = ["c0_br0_*", "c0_br1_*", "c1_br0_*", "c1_br1_*"]
modes     = ["func"]
input_ns  = [0, 0.880]
output_ns = [0, 0.220]

[[timing.port]]
name      = ["c0_sym_*", "c1_sym_*"]
modes     = ["func"]
input_ns  = [0, 0.780]
output_ns = [0, 0.120]

[[timing.port]]
name      = ["c0_cfg_*", "c1_cfg_*"]
modes     = ["func"]
input_ns  = [0, 1.130]
output_ns = [0, 0.470]

[[timing.port]]
name      = ["c0_scan_in*", "c0_scan_out*", "c1_scan_in*", "c1_scan_out*"]
modes     = ["func"]
input_ns  = [0, 0.830]
output_ns = [0, 0.170]

[[timing.port]]
name      = "pt_in_*"
modes     = ["shift"]
input_ns  = [0, 5.330]

[[timing.port]]
name      = "pt_out_*"
modes     = ["shift"]
output_ns = [0, 4.670]

[[timing.port]]
name      = ["c0_br0_*", "c0_br1_*", "c1_br0_*", "c1_br1_*"]
modes     = ["shift"]
input_ns  = [0, 5.830]
output_ns = [0, 5.170]

[[timing.port]]
name      = ["c0_sym_*", "c1_sym_*"]
modes     = ["shift"]
input_ns  = [0, 4.830]
output_ns = [0, 4.170]

[[timing.port]]
name      = ["c0_cfg_*", "c1_cfg_*"]
modes     = ["shift"]
input_ns  = [0, 4.330]
output_ns = [0, 3.670]

[[timing.port]]
name      = ["c0_scan_in*", "c0_scan_out*", "c1_scan_in*", "c1_scan_out*"]
modes     = ["shift"]
input_ns  = [0, 5.330]
output_ns = [0, 4.670]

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
