# ============================================================================
# chains.tcl
# Scan chains of a routed layout: links, insertion and bypass
# ============================================================================

# Registers with a scan input. Repair may have sized a scan flop beyond the
# kit's scan map (SDFHx4 on ASAP7), so the pin decides.
proc chain_flops {} {
    set data [dict get $::kit(scan_pins) data]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm $data] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# Flop or port behind a scan input, through the cells that hold repair put
# on the link, as {cell INST} or {port NAME}
proc scan_source {inst} {
    set net [[pin_of $inst [dict get $::kit(scan_pins) data]] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return {} }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return [list port $driver] }
        if {$kind ne "cell"} { return {} }
        if {[[$driver getMaster] isSequential]} { return [list cell $driver] }
        set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue } }]
        if {[llength $inputs] != 1} { return {} }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

proc source_key {source} {
    lassign $source kind object
    return [expr {$kind eq "port" ? "port:$object" : [$object getName]}]
}

# Chains as a dict of index and flops in shift order, read from scan_in[i]
# onwards. Every scan flop must lie on exactly one chain.
proc scan_chains {} {
    set flops [chain_flops]
    set next [dict create]
    foreach inst $flops {
        set source [scan_source $inst]
        if {![llength $source]} { error "scan flop [$inst getName]: no flop or port behind its scan input" }
        set key [source_key $source]
        if {[dict exists $next $key]} { error "scan flops [$inst getName] and [[dict get $next $key] getName] both follow $key" }
        dict set next $key $inst
    }
    set chains [dict create]
    set count 0
    foreach port [ports_matching {scan_in*}] {
        if {![regexp {\[(\d+)\]} $port -> index]} { error "scan input $port has no index" }
        set chain {}
        set key port:$port
        while {[dict exists $next $key]} {
            set inst [dict get $next $key]
            lappend chain $inst
            set key [$inst getName]
        }
        dict set chains $index $chain
        incr count [llength $chain]
    }
    if {$count != [llength $flops]} { error "scan chains hold $count of [llength $flops] scan flops" }
    return $chains
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc segment_distance {x y x0 y0 x1 y1} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {$dx * $dx + $dy * $dy}]
    set along [expr {$length > 0 ? max(0.0, min(1.0, (($x - $x0) * $dx + ($y - $y0) * $dy) / $length)) : 0.0}]
    return [expr {hypot($x - $x0 - $along * $dx, $y - $y0 - $along * $dy)}]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# The new flop takes the place in one of the given chains whose link lies
# nearest, among links that end in the band's box if any do, and its scan
# enable the net of the nearest flop of those chains. The chain's last link
# stays, so that no chain comes to end on a new flop. Returns the chain and
# the position taken.
proc stitch_flop {chains_name inst indices band} {
    upvar 1 $chains_name chains
    lassign [cell_centre $inst] x y
    lassign $band bx0 by0 bx1 by1
    set best {}
    foreach in_band {1 0} {
        foreach index $indices {
            set chain [dict get $chains $index]
            lassign [port_centre "scan_in\[$index\]"] ax ay
            set position 0
            foreach flop $chain {
                lassign [cell_centre $flop] fx fy
                set inside [expr {$fx >= $bx0 && $fx <= $bx1 && $fy >= $by0 && $fy <= $by1}]
                if {$inside || !$in_band} {
                    set distance [segment_distance $x $y $ax $ay $fx $fy]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $index $position $flop]
                    }
                }
                lassign [list $fx $fy] ax ay
                incr position
            }
        }
        if {[llength $best]} break
    }
    if {![llength $best]} { error "no scan chain for [$inst getName]" }
    lassign $best distance index position follower

    set data [dict get $::kit(scan_pins) data]
    set link [pin_of $follower $data]
    set incoming [$link getNet]
    set outgoing [output_net $inst]
    touch $outgoing
    attach $link $outgoing
    attach [pin_of $inst $data] $incoming
    attach [pin_of $inst [dict get $::kit(scan_pins) enable]] [[pin_of $follower [dict get $::kit(scan_pins) enable]] getNet]
    dict set chains $index [linsert [dict get $chains $index] $position $inst]
    return [list $index $position]
}

# ----------------------------------------------------------------------------
# Bypass of a removed flop
# ----------------------------------------------------------------------------

# The link after a flop that goes is joined to the net before it. Cells
# left on the dropped link lose their loads and are swept.
proc bypass_flop {chains_name inst} {
    upvar 1 $chains_name chains
    set data [dict get $::kit(scan_pins) data]
    set incoming [[pin_of $inst $data] getNet]
    dict for {index chain} $chains {
        set position [lsearch -exact $chain $inst]
        if {$position < 0} continue
        if {$position < [llength $chain] - 1} {
            attach [pin_of [lindex $chain $position+1] $data] $incoming
        } else {
            lassign [chain_end_link $index $inst] kind link
            if {$kind eq "port"} {
                touch [$link getNet]
                $link disconnect
                $link connect $incoming
                touch $incoming
            } else {
                attach $link $incoming
            }
        }
        dict set chains $index [lreplace $chain $position $position]
        return $index
    }
    error "scan flop [$inst getName] lies on no chain"
}

# First pin after the chain's last flop on the way to scan_out[i], as
# {pin ITERM} for a cell's input or {port BTERM}
proc chain_end_link {index last} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set link [list port $bterm]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind ne "cell"} break
        if {$driver eq $last} { return $link }
        set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue } }]
        if {[llength $inputs] != 1} break
        set link [list pin [lindex $inputs 0]]
        set net [[lindex $inputs 0] getNet]
    }
    error "scan_out\[$index\] does not lead back to [$last getName]"
}

# No chain may end on a synchronizer's first stage.
proc check_chain_ends {chains reset_ports} {
    dict for {index chain} $chains {
        if {![llength $chain]} { error "scan chain $index is empty" }
        if {[is_first_stage [lindex $chain end] $reset_ports]} {
            error "scan chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
        }
        chain_end_link $index [lindex $chain end]
    }
}
