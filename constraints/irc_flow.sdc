# ============================================================================
# irc_flow.sdc
# Block constraints for placement and routing
# ============================================================================

# The test controls stay free here, so that the router repairs functional and
# shift paths together. Sign-off's modes hold them by case analysis.
set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/irc_kit.sdc

set ::irc::mode          flow
set ::irc::prefixes      {""}
foreach clock {clk reg_clk} {
    set ::irc::offset($clock)       0.0
    set ::irc::early(input,$clock)  0.0
    set ::irc::early(output,$clock) 0.0
}

source $sdc_folder/irc_clocks.sdc
source $sdc_folder/irc_environment.sdc
source $sdc_folder/irc_ports.sdc
source $sdc_folder/irc_resets.sdc
