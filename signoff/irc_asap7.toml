# ============================================================================
# irc_asap7.toml
# Loches-IRC block sign-off, ASAP7 product
# ============================================================================

include = "signoff/irc_asap7.limits.toml"
design  = "designs/irc_asap7.json"

# The chip divides reg_clk from clk, with rising edges that coincide
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/synth/irc_asap7/loches_irc.v"
def   = "build/pnr/irc_asap7/final.def"
gds   = "build/pnr/irc_asap7/final.gds"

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
# Faults of the project's own logic
# ----------------------------------------------------------------------------

# Each patches the RTL in a copy of the project, and the bench must catch it:
# a VERSION decode that leaks into ERROR_POWER, one that lets the unaligned
# addresses alias VERSION, a wrong engine count, and a sequencer that lets
# every opening row carry the snapshot. The RTL is the same on both
# products, so the ASAP7 block carries them.
[[fault]]
patch = "tests/faults/version_decode_bit2.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/version_decode_low_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/version_engine_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/snapshot_rows.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
