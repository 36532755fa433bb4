# ============================================================================
# irc_asap7_metal.toml
# Release 1.2 metal-only ECO of the block, ASAP7 product
# ============================================================================

include = "signoff/irc_asap7.limits.toml"
design  = "eco/metal/designs/irc_asap7_metal.json"

# The chip divides reg_clk from clk, with rising edges that coincide
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/metal/netlist/irc_asap7/loches_irc.v"
def   = "build/metal/pnr/irc_asap7/final.def"
gds   = "build/metal/pnr/irc_asap7/final.gds"

# ----------------------------------------------------------------------------
# Release 1.1's routed block, the ECO's start
# ----------------------------------------------------------------------------

# The fix connects spare cells in metal alone, so the same cells stand in
# the same places, decap included. It routes on M2 to M5, and the release
# nets that it rewires had no wire above M5, so M6 and M7 with the
# pass-through and the upper straps, and the supply layers, keep their
# shapes.
[frozen]
start  = "build/eco/pnr/irc_asap7/final.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.2 adds the VERSION register by connecting release 1.1's spare cells in metal alone"

# Bounds from the rewire stage's estimate, made before the sign-off run
# (record *Release 1.2: the VERSION register in metal*): no cell changes,
# and the 20 nets whose pins the fix changes.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irc_func.sdc"]
vars = { IRC_KIT = "asap7" }

[[mode]]
name = "shift"
sdc  = ["constraints/irc_shift.sdc"]
vars = { IRC_KIT = "asap7" }

# ----------------------------------------------------------------------------
# Port environment and the project's own budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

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
# Faults of the VERSION logic
# ----------------------------------------------------------------------------

# Each adds a patch to release 1.2's RTL in a copy of the project, which the
# bench must catch: a decode that leaks VERSION into ERROR_POWER, one that
# lets the unaligned addresses alias it, and a wrong engine count. The RTL is
# the same on both products, so the ASAP7 block carries them.
[[fault]]
patch = "tests/faults/version_decode_bit2.patch"
build = "make metal-src"
fails = "bench"

[[fault]]
patch = "tests/faults/version_decode_low_bits.patch"
build = "make metal-src"
fails = "bench"

[[fault]]
patch = "tests/faults/version_engine_count.patch"
build = "make metal-src"
fails = "bench"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "+test=workload +cases=build/metal/src/tests/cases"
