# ============================================================================
# ports.tcl
# Port queries and short branches to output ports
# ============================================================================

# Port names matching any of the patterns, in dictionary order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return [lsort -dictionary $names]
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_loads {net} {
    return [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
}

# Nets and load pins on the way back from an output port, taking at each
# cell the input whose net has most loads, until a register, a port or a net
# of few loads. Returns {net load_pin ...}.
proc port_branch {port_name least_loads} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net [$bterm getNet]
    set branch {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [output_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {[[$cell getMaster] isSequential]} break
        set widest ""
        set widest_loads 0
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads [llength [net_loads [$iterm getNet]]]
            if {$loads > $widest_loads} {
                set widest $iterm
                set widest_loads $loads
            }
        }
        if {$widest eq "" || $widest_loads < $least_loads} break
        set net [$widest getNet]
        if {[output_driver $net] eq ""} break
        lappend branch $net $widest
    }
    return $branch
}

# Every load of a net but the kept pins moves behind one new buffer at the
# driver, so the kept pins see a net of a few loads.
proc split_net {net keep buffer_master name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set input_pin ""
    set output_pin ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { set input_pin [$mterm getName] }
        if {[$mterm getIoType] eq "OUTPUT"} { set output_pin [$mterm getName] }
    }
    set buffer [odb::dbInst_create $block $master $name]
    set moved [odb::dbNet_create $block ${name}_net]
    set driver [output_driver $net]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set count 0
    foreach iterm [net_loads $net] {
        if {$iterm in $keep} continue
        $iterm disconnect
        $iterm connect $moved
        incr count
    }
    [$buffer findITerm $input_pin] connect $net
    [$buffer findITerm $output_pin] connect $moved
    return $count
}

# Output ports that share a high-fanout net (a synchronized reset gating
# handshake outputs) keep their own short branch, and the rest of the
# net's loads go behind one buffer for repair to build its tree from.
proc split_port_branches {ports least_loads buffer_master} {
    set keep [dict create]
    foreach port $ports {
        foreach {net pin} [port_branch $port $least_loads] {
            dict lappend keep $net $pin
        }
    }
    set index 0
    dict for {net pins} $keep {
        if {[llength [net_loads $net]] == [llength $pins]} continue
        set moved [split_net $net $pins $buffer_master port_branch_$index]
        puts [format "port branch %-12s keeps %d pins, moves %d" [$net getName] [llength $pins] $moved]
        incr index
    }
    return $index
}
