# ============================================================================
# irc_resets.sdc
# Asynchronous reset bounds
# ============================================================================

set ::irc::resets     [get_ports {rst_n reg_rst_n}]
set ::irc::reset_path $::irc::period(clk)

# Each reset pin is launched by its domain's clock, so that the bound below
# starts from a clocked point. The clock is taken at its port, without the
# mean arrival of the registers, because the bound ignores clock latency and
# would otherwise be charged the whole insertion delay.
set_input_delay -clock clk     0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]

# Both resets are asynchronous at the pins and enter two-flop synchronizers. A bound
# of one core period, counted from the pin, keeps their wires short without a budget.
set_max_delay -ignore_clock_latency -from $::irc::resets $::irc::reset_path

# The synchronizers take either value at any edge, so no hold check applies.
set_false_path -hold -from $::irc::resets
