# ============================================================================
# bands.tcl
# Unit groups by hierarchical name, band geometry
# ============================================================================

proc instance_path {inst} {
    return [string map {/ . \\ {}} [$inst getName]]
}

proc load_cells {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { lappend loads [$other getInst] }
        }
    }
    return $loads
}

proc driver_cells {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
        }
    }
    return $drivers
}

# Most frequent group among neighbours that have one
proc majority_group {neighbours groups_name} {
    upvar 1 $groups_name groups
    set votes [dict create]
    foreach other $neighbours {
        if {[info exists groups($other)]} { dict incr votes $groups($other) }
    }
    if {![dict size $votes]} { return "" }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Groups of every logic cell. Rules are {group instances} pairs, first match
# wins; an instance matches itself and every cell below it, and a group name
# ending in * is split by the first two levels of the hierarchical name (one
# group per engine). Each rule must find registers, and every register must
# find a rule, so that a renamed instance stops the floorplan. Cells that
# synthesis left without a hierarchical name join the group of most of their
# loads, else of their drivers.
proc assign_groups {rules} {
    array set groups {}
    set open {}
    set found_registers [dict create]
    set lost_registers {}
    foreach {group instances} $rules {
        foreach instance $instances { dict set found_registers $instance 0 }
    }
    foreach inst [logic_cells] {
        set path [instance_path $inst]
        set found ""
        foreach {group instances} $rules {
            foreach instance $instances {
                if {[string match $instance.* $path]} {
                    set found $group
                    if {[[$inst getMaster] isSequential]} { dict incr found_registers $instance }
                    break
                }
            }
            if {$found ne ""} break
        }
        if {[string index $found end] eq "*"} {
            set found "[string trimright $found *]:[join [lrange [split $path .] 0 1] .]"
        }
        if {$found ne ""} {
            set groups($inst) $found
        } else {
            if {[[$inst getMaster] isSequential]} { lappend lost_registers $path }
            lappend open $inst
        }
    }
    dict for {instance count} $found_registers {
        puts [format "unit rule %-24s %6d registers" $instance $count]
        if {!$count} { error "unit rule $instance finds no register" }
    }
    if {[llength $lost_registers]} {
        error "[llength $lost_registers] registers outside every unit rule, such as [lindex $lost_registers 0]"
    }

    foreach neighbours_of {load_cells driver_cells} {
        array unset neighbours
        foreach inst $open { set neighbours($inst) [$neighbours_of $inst] }
        for {set pass 0} {$pass < 200 && [llength $open]} {incr pass} {
            set still {}
            set changed 0
            foreach inst $open {
                set group [majority_group $neighbours($inst) groups]
                if {$group eq ""} {
                    lappend still $inst
                } else {
                    set staged($inst) $group
                    incr changed
                }
            }
            foreach inst [array names staged] { set groups($inst) $staged($inst) }
            array unset staged
            set open $still
            if {!$changed} break
        }
    }
    return [list [array get groups] $open]
}

# Flops count with the area of their scan twins.
proc group_areas {groups} {
    set areas [dict create]
    dict for {inst group} $groups {
        set master [$inst getMaster]
        set twin [scan_master [$master getName]]
        if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
        if {![dict exists $areas $group]} { dict set areas $group 0.0 }
        dict set areas $group [expr {[dict get $areas $group] + [master_area $master]}]
    }
    return $areas
}

# ----------------------------------------------------------------------------
# Regions for global placement
# ----------------------------------------------------------------------------

proc create_group_regions {plan groups} {
    set block [ord::get_db_block]
    dict for {group boxes} [dict get $plan regions] {
        set region [odb::dbRegion_create $block $group]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        }
        set members($group) [odb::dbGroup_create $region $group]
    }
    set placed 0
    dict for {inst group} $groups {
        if {[info exists members($group)]} {
            $members($group) addInst $inst
            incr placed
        }
    }
    return $placed
}

proc remove_group_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# ----------------------------------------------------------------------------
# Plan file
# ----------------------------------------------------------------------------

proc write_plan {plan file} {
    set out [open $file w]
    puts $out "\{"
    set entries {}
    dict for {key value} $plan {
        switch $key {
            regions - bands {
                set items [lmap {name boxes} $value {
                    format "    \"%s\": \[%s\]" $name [join [lmap box $boxes { format "\[%s\]" [join [lmap v $box { format %.4f $v }] ", "] }] ", "]
                }]
                lappend entries "  \"$key\": \{\n[join $items ",\n"]\n  \}"
            }
            sides {
                set items [lmap {name side} $value { format "    \"%s\": \"%s\"" $name $side }]
                lappend entries "  \"$key\": \{\n[join $items ",\n"]\n  \}"
            }
            pins {
                set items [lmap {name spec} $value { format "    \"%s\": \[\"%s\", \"%s\", %.4f\]" $name {*}$spec }]
                lappend entries "  \"$key\": \{\n[join $items ",\n"]\n  \}"
            }
            default {
                if {[string is double -strict $value]} {
                    lappend entries [format "  \"%s\": %s" $key $value]
                } else {
                    lappend entries [format "  \"%s\": \"%s\"" $key $value]
                }
            }
        }
    }
    puts $out [join $entries ",\n"]
    puts $out "\}"
    close $out
}

# The same plan as a Tcl dictionary, for later stages
proc write_plan_dict {plan file} {
    set out [open $file w]
    puts $out [list set plan $plan]
    close $out
}

proc read_plan {file} {
    source $file
    return $plan
}
