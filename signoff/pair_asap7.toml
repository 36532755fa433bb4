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

# The block's budgets moved by the register clock arrival behind the pair's
# clock ports (the block's mean insertion and the ring's clock delay, as
# constraints/irc_kit.sdc gives them by corner). Earliest input times take
# the slow corner's arrival, latest input times the fast corner's and latest
# output times the slow corner's, so that every corner's constraints meet them.
[[timing.port]]
name      = "pt_in_*"
modes     = ["func"]
input_ns  = [0.202, 0.623]

[[timing.port]]
name      = "pt_out_*"
modes     = ["func"]
output_ns = [0, 0.298]

[[timing.port]]
name      = ["c0_br0_*", "c0_br1_*", "c1_br0_*", "c1_br1_*"]
modes     = ["func"]
input_ns  = [0.202, 0.673]
output_ns = [0, 0.348]

[[timing.port]]
name      = ["c0_sym_*", "c1_sym_*"]
modes     = ["func"]
input_ns  = [0.202, 0.573]
output_ns = [0, 0.248]

[[timing.port]]
name      = ["c0_cfg_*", "c1_cfg_*"]
modes     = ["func"]
input_ns  = [0.137, 0.881]
output_ns = [0, 0.663]

[[timing.port]]
name      = ["c0_scan_in*", "c0_scan_out*", "c1_scan_in*", "c1_scan_out*"]
modes     = ["func"]
input_ns  = [0.202, 0.623]
output_ns = [0, 0.298]

[[timing.port]]
name      = "pt_in_*"
modes     = ["shift"]
input_ns  = [0.202, 5.123]

[[timing.port]]
name      = "pt_out_*"
modes     = ["shift"]
output_ns = [0, 4.798]

[[timing.port]]
name      = ["c0_br0_*", "c0_br1_*", "c1_br0_*", "c1_br1_*"]
modes     = ["shift"]
input_ns  = [0.202, 5.623]
output_ns = [0, 5.298]

[[timing.port]]
name      = ["c0_sym_*", "c1_sym_*"]
modes     = ["shift"]
input_ns  = [0.202, 4.623]
output_ns = [0, 4.298]

[[timing.port]]
name      = ["c0_cfg_*", "c1_cfg_*"]
modes     = ["shift"]
input_ns  = [0.137, 4.081]
output_ns = [0, 3.863]

[[timing.port]]
name      = ["c0_scan_in*", "c0_scan_out*", "c1_scan_in*", "c1_scan_out*"]
modes     = ["shift"]
input_ns  = [0.202, 5.081]
output_ns = [0, 4.798]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
reason = "the reset pins reach only the blocks' reset pins, and each block takes them through its own two-flop synchronizers, which the block's own sign-off checks"

[[crossing]]
scheme = "static"
from   = ["u_irc0.cfg_bresp", "u_irc0.cfg_rresp", "u_irc1.cfg_bresp", "u_irc1.cfg_rresp"]
reason = "tied to OKAY inside each block, so the timing views give these outputs no clock"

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
