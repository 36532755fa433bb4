# ============================================================================
# setup.tcl
# Loches-IRC libraries, corners and constraints
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob $flow_dir/lib/*.tcl]] {
    source $library
}

array set kit {}
source [file join $flow_dir irc $::env(KIT).tcl]

set_thread_count $::env(THREADS)
file mkdir $::env(PNR_DIR)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# A session that writes a timing view loads its corner alone, since with
# several loaded every view takes the slow corner's clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
    set kit(corners) [list $::env(VIEW_CORNER)]
}

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
    read_lef $lef
}

define_corners {*}$kit(corners)
foreach corner $kit(corners) {
    foreach liberty $kit(libs,$corner) {
        read_liberty -corner $corner $liberty
    }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

proc load_netlist {} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# The kit's wire file, scaled to the extraction that sign-off reads, and the
# cuts at the resistance of the kit's LEF
proc set_kit_rc {} {
    source $::kit(set_rc)
    set scale $::kit(wire_rc_scale)
    if {$scale != 1.0} {
        set in [open $::kit(set_rc)]
        foreach line [split [read $in] \n] {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
                set_layer_rc -layer $layer -resistance [expr {$scale * $resistance}] -capacitance [expr {$scale * $capacitance}]
            } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
                set_wire_rc $kind -resistance [expr {$scale * $resistance}] -capacitance [expr {$scale * $capacitance}]
            }
        }
        close $in
    }
    foreach {via ohms} $::kit(cut_ohms) {
        set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
        [[ord::get_db_tech] findLayer $via] setResistance $ohms
    }
}

# Port budgets count from the mean clock arrival once a tree exists, so the
# constraints are read again after the tree with the flag set.
proc load_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC)
    if {$::kit(max_slew) ne ""} {
        set_max_transition $::kit(max_slew) [current_design]
    }
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_kit_rc
    foreach {layer resistance} $::kit(upper_layer_rc) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    set_wire_rc -clock -layer $::kit(clock_wire_layer)
    set_dont_use $::kit(dont_use)
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::kit(signal_layers) -clock $::kit(clock_layers)
    }
}
