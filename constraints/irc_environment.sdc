# ============================================================================
# irc_environment.sdc
# Port drivers and loads
# ============================================================================

set_load $::irc::load [all_outputs]

if {!$::irc::views} {
    set_driving_cell -lib_cell $::irc::driver -pin $::irc::driver_pin [all_inputs]
}
