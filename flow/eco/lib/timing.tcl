# ============================================================================
# timing.tcl
# Corner parasitics, timing misses and edited wires
# ============================================================================

# Extraction with the kit's rules, read by each corner at the capacitance
# that sign-off gives it
proc extract_corners {spef} {
    extract_parasitics -for_timing -ext_model_file $::kit(rcx_rules)
    write_spef $spef
    foreach corner $::kit(corners) {
        set scale [dict get $::kit(rc_capacitance) $corner]
        if {$scale == 1.0} {
            read_spef -corner $corner $spef
        } else {
            scale_spef $spef $spef.$corner $scale
            read_spef -corner $corner $spef.$corner
            file delete $spef.$corner
        }
    }
    file delete $spef
}

# Worst slack of each endpoint under the margin, at any corner, on paths
# that pass through the given cells or end at them, as a dict of pin name
# and {pin slack}
proc timing_misses {delay margin names} {
    set cells [lmap name $names { set inst [sta::find_instance $name]; if {$inst eq "NULL"} continue; set inst }]
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    set inputs  [get_pins -of_objects $cells -filter "direction == input"]
    set misses [dict create]
    foreach corner $::kit(corners) {
        foreach selection [list [list -through $outputs] [list -to $inputs]] {
            foreach path [find_timing_paths -path_delay $delay -corner $corner {*}$selection -group_path_count 100000 -slack_max $margin] {
                set pin [get_property $path endpoint]
                set name [get_full_name $pin]
                set slack [get_property $path slack]
                if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
                    dict set misses $name [list $pin $slack]
                }
            }
        }
    }
    return $misses
}

proc report_corner_slacks {prefix} {
    foreach corner $::kit(corners) {
        figure ${prefix}setup_slack_$corner [format %.4g [worst_slack -max -corner $corner]]
        figure ${prefix}hold_slack_$corner  [format %.4g [worst_slack -min -corner $corner]]
    }
}

# ----------------------------------------------------------------------------
# Edited wires
# ----------------------------------------------------------------------------

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Nets whose pins changed, and nets of cells that are new, moved or resized,
# lose their wires. Returns their number.
proc clear_edited_wires {pins states} {
    set block [ord::get_db_block]
    set edited [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name]
            ne [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]} {
            dict set edited $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name]
            && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set edited [$net getName] $net }
        }
    }
    dict for {name net} $edited {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict size $edited]
}

# Cells that are not in a record of states: the ones a step added
proc new_cells {states} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $states [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Worst paths for the record
# ----------------------------------------------------------------------------

# The count worst paths of one corner, one an endpoint, with their start,
# end, slack and logic depth (the cells between the launching register or
# port and the endpoint)
proc write_worst_paths {delay corner count file} {
    set rows {}
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend rows [list [get_property $end slack] $end]
    }
    set out [open $file w]
    puts $out [format "%-56s %-56s %10s %6s" Start End Slack Depth]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        lassign $row slack end
        set outputs 0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[catch {get_property $pin direction} direction]} continue
            if {$direction eq "output" && ![catch {get_property $pin lib_pin_name}]} { incr outputs }
        }
        puts $out [format "%-56s %-56s %10.4f %6d" [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] $slack [expr {max(0, $outputs - 1)}]]
    }
    close $out
}
