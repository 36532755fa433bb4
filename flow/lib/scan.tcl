# ============================================================================
# scan.tcl
# Mux-D scan flop swap and chain stitching
# ============================================================================

proc scan_master {master_name} {
    foreach {plain scan} $::kit(scan_map) {
        if {[string first $plain $master_name] == 0 && [string index $master_name [string length $plain]] in {_ ""}} {
            return $scan[string range $master_name [string length $plain] end]
        }
    }
    return ""
}

proc plain_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[scan_master [[$inst getMaster] getName]] ne ""} { lappend flops $inst }
    }
    return $flops
}

proc scan_flops {} {
    set scan_masters [lmap {plain scan} $::kit(scan_map) { set scan }]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        foreach scan $scan_masters {
            if {[string first $scan $name] == 0} { lappend flops $inst; break }
        }
    }
    return $flops
}

proc scan_area_increase {} {
    set increase 0.0
    foreach inst [plain_flops] {
        set master [$inst getMaster]
        set twin [[ord::get_db] findMaster [scan_master [$master getName]]]
        set increase [expr {$increase + [master_area $twin] - [master_area $master]}]
    }
    return $increase
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Each flop is rebuilt under its own name with the scan twin, keeping every
# connection, and its enable joins scan_en.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [plain_flops] {
        set name [$inst getName]
        set twin [[ord::get_db] findMaster [scan_master [[$inst getMaster] getName]]]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm [dict get $::kit(scan_pins) enable]] connect $enable
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Structure queries
# ----------------------------------------------------------------------------

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK CK}} { return $iterm }
    }
    return ""
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell [$iterm getInst]] }
    }
    return {}
}

# Port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "cell"} { return "" }
        set next [clock_iterm $driver]
        if {$next eq ""} {
            set inputs [lmap pin [$driver getITerms] { if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set pin } else { continue } }]
            if {[llength $inputs] != 1} { return "" }
            set next [lindex $inputs 0]
        }
        set iterm $next
    }
    return ""
}

proc flop_clock {inst} {
    return [source_port [clock_iterm $inst]]
}

# A synchronizer's first stage takes a reset port as data.
proc is_first_stage {inst reset_ports} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || $data eq ""} { return 0 }
    return [expr {[source_port $data] in $reset_ports}]
}

proc output_net {inst} {
    set iterm [$inst findITerm [dict get $::kit(scan_pins) output]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc serpentine {insts bin} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $bin)}]
        set along [expr {$row % 2 ? -[microns $x] : [microns $x]}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# Cuts an ordered list into count pieces of nearly equal length
proc split_even {items count} {
    set pieces {}
    set total [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend pieces [lrange $items $first $last]
    }
    return $pieces
}

proc stitch_chain {index flops reset_ports} {
    set block [ord::get_db_block]
    set data_pin [dict get $::kit(scan_pins) data]
    if {[is_first_stage [lindex $flops end] $reset_ports]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set previous [port_net scan_in\[$index\]]
    foreach inst $flops {
        set pin [$inst findITerm $data_pin]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst]
    }

    # The output was tied low in the RTL, so its tie cell goes.
    set bterm [$block findBTerm scan_out\[$index\]]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set readers [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        if {![llength $readers]} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    return [llength $flops]
}

# Chain 7 holds the register domain, chains 0 to 6 the core, each a
# compact stretch of a serpentine over the placed flops.
proc stitch_scan_chains {core_clock register_clock core_chains bin reset_ports} {
    set domain($core_clock) {}
    set domain($register_clock) {}
    foreach inst [scan_flops] {
        set clock [flop_clock $inst]
        if {![info exists domain($clock)]} { error "scan flop [$inst getName] on unknown clock '$clock'" }
        lappend domain($clock) $inst
    }
    set lengths {}
    set index 0
    foreach piece [split_even [serpentine $domain($core_clock) $bin] $core_chains] {
        lappend lengths [stitch_chain $index $piece $reset_ports]
        incr index
    }
    lappend lengths [stitch_chain $index [serpentine $domain($register_clock) $bin] $reset_ports]
    return $lengths
}
