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
    set ::irc::port_skew            80.0
    set ::irc::resolution           1.0
    set ::irc::driver               BUFx4_ASAP7_75t_R
    set ::irc::driver_pin           Y
    set ::irc::load                 4.0

    # Mean register clock arrival behind the block's clock pins, from the
    # routed block's timing views, and the ring's clock delay from the
    # pair's clock pins to the blocks' pins, as the routed pair measures it
    # and as its layout plans it, by corner. scripts/pair_budgets.py writes
    # the measured tables (make budgets-write) and checks them (make budgets).
    array set ::irc::block_arrival {
        clk,slow         138.9  clk,typical      104.8  clk,fast          86.0
        reg_clk,slow      68.0  reg_clk,typical   51.3  reg_clk,fast      42.2
    }
    array set ::irc::planned_ring {slow 75.0 fast 45.0}
    array set ::irc::ring_arrival {
        clk,slow          64.8  clk,typical       47.3  clk,fast          38.0
        reg_clk,slow      66.5  reg_clk,typical   48.1  reg_clk,fast      38.0
    }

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
    set ::irc::port_skew            0.600
    set ::irc::resolution           0.001
    set ::irc::driver               sg13g2_buf_4
    set ::irc::driver_pin           X
    set ::irc::load                 0.010

    array set ::irc::block_arrival {
        clk,slow          1.246  clk,typical       0.794  clk,fast          0.540
        reg_clk,slow      0.694  reg_clk,typical   0.444  reg_clk,fast      0.303
    }
    array set ::irc::planned_ring {slow 0.300 fast 0.140}
    array set ::irc::ring_arrival {
        clk,slow          0.290  clk,typical       0.190  clk,fast          0.130
        reg_clk,slow      0.290  reg_clk,typical   0.190  reg_clk,fast      0.130
    }

} else {
    error "irc_kit.sdc: unknown kit $::irc::kit"
}

# ----------------------------------------------------------------------------
# Settings from the caller
# ----------------------------------------------------------------------------

# Hand-off views are written without port drivers (irc_views.sdc), and the
# hand-off constraints (IRC_HANDOFF) without the block's own port drivers
# and loads, which the chip replaces with its own
set ::irc::views 0
set ::irc::handoff [info exists ::env(IRC_HANDOFF)]

# Sign-off reads each corner in a session of its own and names its role.
# The flow loads the slow and fast corners together.
set ::irc::role ""
if {[info exists ::SIGNOFF_ROLE]} {
    set ::irc::role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set ::irc::role $::env(SIGNOFF_ROLE)
}

# Register clock arrival behind a pair's clock port at a corner, by default
# the session's own. The layout is built against the planned ring delay, so
# that it does not follow its own measurement.
proc ::irc::pair_arrival {clock {role ""} {ring measured}} {
    if {$role eq ""} { set role $::irc::role }
    if {$ring eq "planned"} {
        set delay $::irc::planned_ring($role)
    } else {
        set delay $::irc::ring_arrival($clock,$role)
    }
    return [expr {$::irc::block_arrival($clock,$role) + $delay}]
}

# Share of a clock's period, rounded up to the kit's resolution
proc ::irc::share {clock percent} {
    set delay [expr {$percent * $::irc::period($clock) / 100.0}]
    set steps [expr {ceil($delay / $::irc::resolution - 1e-6)}]
    return [format %.3f [expr {$steps * $::irc::resolution}]]
}
