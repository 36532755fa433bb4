# ============================================================================
# edits.tcl
# Patch references, tracked connections and dead logic
# ============================================================================

set ::eco_touched [dict create]
set ::eco_added   [dict create]
set ::eco_removed [dict create]
set ::eco_open_nets 0
set ::eco_driver_nets 0

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The database escapes the brackets of a name that is not a bus bit, as the
# netlist writer reads them back (u_regs.rdata_q\[3\]$_DFFE_PP_).
proc database_name {name} {
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

proc find_cell {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [database_name $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    return ""
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [database_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    return ""
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "cell [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name in the libraries" }
    return $master
}

# ----------------------------------------------------------------------------
# Tracked edits
# ----------------------------------------------------------------------------

# Nets whose pins change lose their wires at the end of the patch stage.
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc add_cell {master_name name} {
    set inst [odb::dbInst_create [ord::get_db_block] [find_master $master_name] $name]
    if {$inst eq "NULL"} { error "cannot add cell $name: the name is taken" }
    dict set ::eco_added $name 1
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "cannot add net $name: the name is taken" }
    return $net
}

proc remove_cell {inst} {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    dict set ::eco_removed [$inst getName] 1
    odb::dbInst_destroy $inst
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "cell [$inst getName] has no signal output"
}

# ----------------------------------------------------------------------------
# Patch references
# ----------------------------------------------------------------------------

# Net of a reference {new NAME}, {driver CELL PIN NET MASTER PINS}, {pin
# CELL PIN} or {port NAME}, where NET, MASTER and the PINS' nets are the
# driver's in the release's synthesized netlist, and a pin names the net on
# a cell's input before the patch reconnects it. Constants and clocks are
# connected by their own steps.
proc reference_net {reference} {
    lassign $reference kind name pin synthesized master connections
    switch $kind {
        new {
            set net [find_net $name]
            if {$net eq ""} { set net [add_net $name] }
            return $net
        }
        driver {
            set inst [find_cell $name]
            if {$inst ne ""} {
                set iterm [pin_of $inst $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [add_net eco_open_net_[incr ::eco_open_nets]]
                    attach $iterm $net
                }
                return $net
            }
            # A driver that the flow removed, such as a buffer that repair
            # took out, may leave its net under the same name.
            set net [find_net $synthesized]
            if {$net ne ""} {
                incr ::eco_driver_nets
                return $net
            }
            return [copy_driver $name $pin $master $connections]
        }
        pin {
            return [lindex [pin_source $name $pin] 0]
        }
        port {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm eq "NULL"} { error "patch port $name is not a port of the block" }
            return [port_input_net $name]
        }
    }
    error "reference $reference has no net of its own"
}

# Net of the logic behind a cell's input, and the buffers passed on the way:
# a buffer that drives this pin alone, such as a hold cell of the release,
# adds no function, and a gate that the patch puts in front of the pin
# takes the net ahead of it. The buffers then lose their load and are swept.
proc pin_source {name pin} {
    set inst [find_cell $name]
    if {$inst eq ""} { error "patch pin $name/$pin is not in the layout" }
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} { error "patch pin $name/$pin has no net" }
    set passed {}
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
        lassign [net_driver $net] kind driver
        if {$kind ne "cell" || ![is_buffer_master [[$driver getMaster] getName]]} break
        lappend passed [$driver getName]
        set net [[buffer_input $driver] getNet]
    }
    return [list $net $passed]
}

# An input port feeds the block through its port buffer, which repair may
# have resized, so new loads join the buffer's output as the released loads
# do.
proc port_input_net {name} {
    set net [port_net $name]
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|sg13g2_buf_)} [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1} {
        return $net
    }
    return [[signal_output [lindex $buffers 0]] getNet]
}

# Where repair took out a driver and its net, such as an inverter that it
# folded into a buffer tree, a copy of the synthesized gate is added on the
# nets of its inputs, which keep their names. A gate whose inputs are gone
# too stops the patch.
proc copy_driver {name pin master connections} {
    set copy eco_copy_[string map {\\ {} [ _ ] _ . _} $name]
    set inst [find_cell $copy]
    if {$inst eq ""} {
        if {[[find_master $master] isSequential]} { error "patch driver $name/$pin: a removed register cannot be copied" }
        set inst [add_cell $master $copy]
        foreach {other net_name} $connections {
            set iterm [pin_of $inst $other]
            if {![$iterm isInputSignal]} continue
            set net [find_net $net_name]
            if {$net eq ""} { error "patch driver $name/$pin: neither the cell, its net nor its input net $net_name is in the layout" }
            attach $iterm $net
        }
        puts "copied the removed driver $name ($master) as $copy"
    }
    set iterm [pin_of $inst $pin]
    if {[$iterm getNet] eq "NULL"} { attach $iterm [add_net ${copy}_$pin] }
    return [$iterm getNet]
}

# A constant takes a tie cell of its own beside the pin.
proc tie_pin {iterm value} {
    set master [expr {$value ? $::eco(tie_high) : $::eco(tie_low)}]
    set index [llength [dict keys $::eco_added eco_tie_*]]
    set tie [add_cell $master eco_tie_$index]
    set net [add_net eco_tie_net_$index]
    attach [signal_output $tie] $net
    attach $iterm $net
    return $tie
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# Cells of a set that still drive a load outside it, directly or through
# other such cells, as a dict of cell and one such load pin
proc live_cells {cells} {
    set live [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        dict for {inst flag} $cells {
            if {[dict exists $live $inst]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                set outside [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : ""}]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && (![dict exists $cells [$load getInst]] || [dict exists $live [$load getInst]])} {
                        set outside "[[$load getInst] getName]/[[$load getMTerm] getName]"
                    }
                }
                if {$outside ne ""} {
                    dict set live $inst $outside
                    set changed 1
                    break
                }
            }
        }
    }
    return $live
}

# Combinational cells whose outputs all lost their loads go, and the cells
# behind them in turn. Registers, added cells and dont_touch cells stay.
# Returns the names of the cells removed.
proc sweep_dead_logic {} {
    set block [ord::get_db_block]
    set queue [dict keys $::eco_touched]
    set swept {}
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} continue
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
        if {![llength $drivers]} {
            if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
            continue
        }
        set inst [[lindex $drivers 0] getInst]
        if {[dict exists $::eco_added [$inst getName]] || [$inst isDoNotTouch]
            || [[$inst getMaster] isSequential] || [is_physical_only $inst]} continue
        set dead 1
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$iterm isOutputSignal] && [has_loads $other]} { set dead 0 }
            if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
        }
        if {!$dead} continue
        set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] getName } else { continue } }]
        lappend swept [$inst getName]
        remove_cell $inst
        lappend queue {*}$outputs {*}$inputs
    }
    return $swept
}

# Nets that the patch touched and that still stand, with their wires removed
proc clear_touched_wires {} {
    set block [ord::get_db_block]
    set cleared 0
    dict for {name flag} $::eco_touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr cleared
    }
    return $cleared
}
