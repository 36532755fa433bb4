# ============================================================================
# irc_synth.sdc
# ECO synthesis constraints of the block
# ============================================================================

source [file join [file dirname [file normalize [info script]]] irc_flow.sdc]

# ----------------------------------------------------------------------------
# Error power unit
# ----------------------------------------------------------------------------

# Synthesis only. The ECO places the error power unit in sites that the
# release's filler cells leave, and repairs it with every start cell held,
# so its paths run about a quarter of the period longer than synthesis
# estimates. Its paths are built to three quarters of the core period.
set error_power_budget [expr {0.75 * $::irc::period(clk)}]
set_max_delay $error_power_budget -to [get_cells {u_error_power.*}]
