# ============================================================================
# irc_func.sdc
# Block constraints, functional mode
# ============================================================================

set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/irc_kit.sdc

set ::irc::mode          func
set ::irc::prefixes      {""}
foreach clock {clk reg_clk} {
    set ::irc::offset($clock)       0.0
    set ::irc::early(input,$clock)  0.0
    set ::irc::early(output,$clock) 0.0
}

source $sdc_folder/irc_clocks.sdc

# Functional mode holds the scan multiplexers on their data inputs
set_case_analysis 0 [get_ports scan_en]

# Functional mode takes the resets through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

source $sdc_folder/irc_environment.sdc
source $sdc_folder/irc_ports.sdc
source $sdc_folder/irc_resets.sdc
