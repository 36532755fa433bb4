# ============================================================================
# irc_ihp_eco.toml
# Release 1.1 ECO of the block, IHP product
# ============================================================================

include = ["signoff/irc_ihp.limits.toml", "signoff/irc_ihp_eco.frozen.toml"]
design  = "eco/designs/irc_ihp_eco.json"

# The chip divides reg_clk from clk, with rising edges that coincide
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/eco/cones/irc_ihp/loches_irc.v"
def   = "build/eco/pnr/irc_ihp/final.def"
gds   = "build/eco/pnr/irc_ihp/final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's density rules, which the block's metal fill (flow/lib/fill.py) and its decap cells meet
[decks]
density = true

# ----------------------------------------------------------------------------
# Release 1.0's routed block, the ECO's start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/pnr/irc_ihp/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the error power logic and spare cells in sites freed by removing filler cells, and decap cells in the box that holds the error power pipeline, and connects the added registers to the clock tree"

# Bounds from the patch stage's estimates, made before the sign-off run
# (record *Release 1.1: the error power ECO*): the patch's cells, registers,
# spares, ties and at most one leaf buffer a register, 3,758, and 25% more
# for repair buffers; the hold buffers that the rectifying gates pass, 52,
# and 10% more for cells swept with them (the check does not count the
# decap cells freed under the anchor box); the nets that the patch touches,
# 4,080, and two for each repair buffer allowed. Each is rounded up.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 4700

[[goal]]
figure = "cells_removed"
max    = 60

[[goal]]
figure = "nets_rerouted"
max    = 6000

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irc_func.sdc"]
vars = { IRC_KIT = "ihp" }

[[mode]]
name = "shift"
sdc  = ["constraints/irc_shift.sdc"]
vars = { IRC_KIT = "ihp" }

# ----------------------------------------------------------------------------
# Port environment and the project's own budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Scan ports keep half of their clock's period outside in both modes
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Shift times the scan enable at half the shift period. The tester changes
# the reset pins, which scan_mode passes to the registers, between a
# twentieth and a tenth of it.
[[timing.port]]
name       = "scan_en"
modes      = ["shift"]
input_pct  = [0, 50]

[[timing.port]]
name       = ["rst_n", "reg_rst_n"]
modes      = ["shift"]
input_pct  = [5, 10]

# Shift keeps the functional shares of the shift period
[[timing.port]]
name       = "pt_in_*"
modes      = ["shift"]
input_pct  = [0, 50]

[[timing.port]]
name       = "pt_out_*"
modes      = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name       = ["br0_*", "br1_*"]
modes      = ["shift"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name       = "sym_*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "cfg_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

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
reason = "scan_mode passes the reset pins around their synchronizers, and the tester drives them as inputs of the shift clock, whose recovery and removal the shift mode times"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp", "cfg_rresp"]
reason = "every access is answered OKAY, since unmapped addresses read 0 and ignore writes"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The longest R column follows a restart, with delta (1 - 2^-k) and one
# 12-bit element, 523,784 at delta 2^19 - 1 and k = 10. Its length then only
# falls, since 12-bit rows alone settle near 2^16.
[[coverage.exclude]]
module = "irc_cordic_round"
text   = ["rounded[21]"]
reason = "no engine output leaves 20 bits, because an R column and its row element stay below 2^19 - 500 for every sample, delta and k, so neither saturation arm is reached"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "+test=workload +cases=build/eco/src/tests/cases"
