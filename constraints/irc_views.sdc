# ============================================================================
# irc_views.sdc
# Block constraints for the hand-off timing views
# ============================================================================

set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/irc_kit.sdc

set ::irc::mode          views
set ::irc::prefixes      {""}
foreach clock {clk reg_clk} {
    set ::irc::offset($clock)       0.0
    set ::irc::early(input,$clock)  0.0
    set ::irc::early(output,$clock) 0.0
}

# The views leave out the port drivers, whose delay would count into every
# arc from an input.
set ::irc::views 1

source $sdc_folder/irc_clocks.sdc

# The resets take their synchronizers, as in functional mode, because the
# bypass would give them arcs to the handshake outputs. scan_en stays free,
# so that the views carry the shift arcs beside the functional ones.
set_case_analysis 0 [get_ports scan_mode]

source $sdc_folder/irc_environment.sdc
source $sdc_folder/irc_ports.sdc
source $sdc_folder/irc_resets.sdc
