# ============================================================================
# irc_kit.sdc
# Kit values for the block and pair constraints
# ============================================================================

namespace eval ::irc {}

# Kit selection
if {[info exists ::irc_kit]} {
    set ::irc::kit $::irc_kit
} elseif {[info exists ::env(IRC_KIT)]} {
    set ::irc::kit $::env(IRC_KIT)
} else {
    error "irc_kit.sdc: set irc_kit or IRC_KIT to asap7 or ihp"
}

# ----------------------------------------------------------------------------
# ASAP7, in ps and fF
# ----------------------------------------------------------------------------

if {$::irc::kit eq "asap7"} {
    set ::irc::core_period          1000.0
    set ::irc::shift_period         10000.0
    set ::irc::setup(clk)           30.0
    set ::irc::setup(reg_clk)       60.0
    set ::irc::setup(shift)         300.0
    set ::irc::hold                 8.0
    set ::irc::port_skew            20.0
    set ::irc::resolution           1.0
    set ::irc::driver               BUFx4_ASAP7_75t_R
    set ::irc::driver_pin           Y
    set ::irc::load                 4.0
    set ::irc::planned_insertion    300.0
    set ::irc::planned_ring_delay   30.0

# ----------------------------------------------------------------------------
# IHP SG13G2, in ns and pF
# ----------------------------------------------------------------------------

} elseif {$::irc::kit eq "ihp"} {
    set ::irc::core_period          5.208
    set ::irc::shift_period         40.0
    set ::irc::setup(clk)           0.157
    set ::irc::setup(reg_clk)       0.313
    set ::irc::setup(shift)         1.200
    set ::irc::hold                 0.050
    set ::irc::port_skew            0.150
    set ::irc::resolution           0.001
    set ::irc::driver               sg13g2_buf_4
    set ::irc::driver_pin           X
    set ::irc::load                 0.010
    set ::irc::planned_insertion    2.000
    set ::irc::planned_ring_delay   0.250

} else {
    error "irc_kit.sdc: unknown kit $::irc::kit"
}

# ----------------------------------------------------------------------------
# Settings from the caller
# ----------------------------------------------------------------------------

# Hand-off views are written without drivers
set ::irc::views 0
if {[info exists ::irc_views]} {
    set ::irc::views $::irc_views
} elseif {[info exists ::env(IRC_VIEWS)]} {
    set ::irc::views $::env(IRC_VIEWS)
}

# Measured insertion and ring delays replace the planned ones
set ::irc::insertion  $::irc::planned_insertion
set ::irc::ring_delay $::irc::planned_ring_delay
if {[info exists ::irc_insertion]} {
    set ::irc::insertion $::irc_insertion
} elseif {[info exists ::env(IRC_INSERTION)]} {
    set ::irc::insertion $::env(IRC_INSERTION)
}
if {[info exists ::irc_ring_delay]} {
    set ::irc::ring_delay $::irc_ring_delay
} elseif {[info exists ::env(IRC_RING_DELAY)]} {
    set ::irc::ring_delay $::env(IRC_RING_DELAY)
}

# Share of a clock's period, rounded up to the kit's resolution
proc ::irc::share {clock percent} {
    set delay [expr {$percent * $::irc::period($clock) / 100.0}]
    set steps [expr {ceil($delay / $::irc::resolution - 1e-6)}]
    return [format %.3f [expr {$steps * $::irc::resolution}]]
}
