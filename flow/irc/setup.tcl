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

# Port budgets count from the mean clock arrival once a tree exists, so the
# constraints are read again after the tree with the flag set.
proc load_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::kit(set_rc)
    foreach {layer resistance} $::kit(upper_layer_rc) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    set_wire_rc -clock -layer $::kit(clock_wire_layer)
    set_dont_use $::kit(dont_use)
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::kit(signal_layers) -clock $::kit(clock_layers)
    }
}
