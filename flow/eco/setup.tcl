# ============================================================================
# setup.tcl
# Loches-IRC ECO libraries, settings and stage files
# ============================================================================

set eco_started [clock seconds]
set eco_dir [file normalize [file dirname [info script]]]
source [file join $eco_dir .. irc setup.tcl]
foreach library [lsort [glob $eco_dir/lib/*.tcl]] {
    source $library
}

array set eco {}
source [file join $eco_dir $::env(KIT).tcl]

set route_args [list \
    -bottom_routing_layer [lindex [split $kit(signal_layers) -] 0] \
    -top_routing_layer    $kit(top_signal_layer) \
    -droute_time_limit    $kit(route_time_limit)]

# ----------------------------------------------------------------------------
# Cells that the ECO added
# ----------------------------------------------------------------------------

# Each stage lists the cells that it adds, so that later stages tell them
# from the start cells, and the start cells that it removes.
proc read_added_cells {stages} {
    set added [dict create]
    foreach stage $stages {
        set in [open [stage_file $stage added]]
        foreach name [split [read $in] \n] {
            if {$name ne ""} { dict set added $name 1 }
        }
        close $in
    }
    return $added
}

proc write_cell_names {stage kind names} {
    set out [open [stage_file $stage $kind] w]
    foreach name $names {
        puts $out $name
    }
    close $out
}

# Start cells: every placed cell that the ECO did not add, fill and decap too
proc start_cells {added} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $added [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}
