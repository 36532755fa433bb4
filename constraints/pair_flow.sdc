# ============================================================================
# pair_flow.sdc
# Pair constraints for placement and routing
# ============================================================================

# The test controls stay free here, so that the router repairs functional and
# shift paths together. Sign-off's modes hold them by case analysis.
set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/irc_kit.sdc

set ::irc::mode     flow
set ::irc::prefixes {c0_ c1_}

# The pair has no registers, so its budgets count from its clock ports, where
# the block's registers see the clock later by the ring's clock delay and the
# block's insertion delay. The latest times move by that sum, and the minima stay
# 0, because the ring buffers its inputs for hold. The insertion is the planned
# figure until a routed block gives the measured one.
set ::irc::input_offset  [expr {$::irc::insertion + $::irc::ring_delay}]
set ::irc::output_offset [expr {$::irc::insertion + $::irc::ring_delay}]

source $sdc_folder/irc_clocks.sdc

source $sdc_folder/irc_environment.sdc
source $sdc_folder/irc_ports.sdc
source $sdc_folder/irc_resets.sdc
