# ============================================================================
# places.tcl
# Fixed start cells and first places of added cells
# ============================================================================

proc cell_places {insts} {
    set places [dict create]
    foreach inst $insts {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Start cells whose place or orientation differs from the record
proc moved_cells {places} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
    }
    return $moved
}

# Cells are LOCKED around legalization, and take their own status back after.
proc hold_cells {insts} {
    set statuses [dict create]
    foreach inst $insts {
        if {![$inst isPlaced]} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $statuses
}

proc release_cells {statuses} {
    set block [ord::get_db_block]
    dict for {name status} $statuses {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
}

# Nets that touch none of the given cells are held dont_touch, so that a
# repair takes up the patch's nets alone. Returns the nets held.
proc hold_nets {names} {
    set block [ord::get_db_block]
    set near [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set near [$iterm getNet] 1 }
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $near $net]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

proc release_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each added cell starts at the mean of the pins on its nets, the added
# cells' own places found in rounds. Nets of many pins (clock leaves, the
# scan enable, ties) pull nothing.
proc seed_places {insts {rounds 30} {widest 64}} {
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set added [dict create]
    foreach inst $insts { dict set added $inst 1 }
    set fixed [dict create]
    set members [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $fixed $net]} continue
            if {[llength [$net getITerms]] > $widest || [$net getSigType] eq "CLOCK"} continue
            set pins {}
            set movable {}
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[dict exists $added $cell]} {
                    lappend movable $cell
                } else {
                    lappend pins [cell_centre $cell]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend pins [port_centre [$bterm getName]]
            }
            dict set fixed $net $pins
            dict set members $net $movable
        }
    }

    set place [dict create]
    foreach inst $insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $fixed $net]} continue
            foreach pin [dict get $fixed $net] {
                lappend xs [lindex $pin 0]
                lappend ys [lindex $pin 1]
            }
        }
        if {[llength $xs]} {
            dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        } else {
            dict set place $inst [list [expr {($core_x0 + $core_x1) / 2}] [expr {($core_y0 + $core_y1) / 2}]]
        }
    }

    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![dict exists $fixed $net]} continue
                foreach pin [dict get $fixed $net] {
                    set sum_x [expr {$sum_x + [lindex $pin 0]}]
                    set sum_y [expr {$sum_y + [lindex $pin 1]}]
                    incr count
                }
                foreach other [dict get $members $net] {
                    if {$other eq $inst} continue
                    lassign [dict get $place $other] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} { dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }

    dict for {inst centre} $place {
        lassign $centre x y
        set master [$inst getMaster]
        set x [expr {min(max($x - [microns [$master getWidth]] / 2.0, $core_x0), $core_x1 - [microns [$master getWidth]])}]
        set y [expr {min(max($y - [microns [$master getHeight]] / 2.0, $core_y0), $core_y1 - [microns [$master getHeight]])}]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Anchored cones
# ----------------------------------------------------------------------------

# The registers whose names match the pattern and the added gates in their
# fan-in form a group, placed inside the box of the start cells that match
# the sources, widened by the margin on every side. Returns the group.
proc anchor_cones {pattern sources margin added_names} {
    set block [ord::get_db_block]
    set added [dict create]
    foreach name $added_names { dict set added $name 1 }

    set members [dict create]
    set stack {}
    foreach name $added_names {
        if {[string match $pattern $name]} { lappend stack [$block findInst $name] }
    }
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $members [$inst getName]]} continue
        dict set members [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [$other getInst]
                if {[dict exists $added [$driver getName]] && ![[$driver getMaster] isSequential]} {
                    lappend stack $driver
                }
            }
        }
    }

    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $sources [$inst getName]]} continue
        lassign [cell_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "anchor: no start cell matches $sources" }
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set x0 [expr {max($core_x0, [tcl::mathfunc::min {*}$xs] - $margin)}]
    set x1 [expr {min($core_x1, [tcl::mathfunc::max {*}$xs] + $margin)}]
    set y0 [expr {max($core_y0, [tcl::mathfunc::min {*}$ys] - $margin)}]
    set y1 [expr {min($core_y1, [tcl::mathfunc::max {*}$ys] + $margin)}]

    set region [odb::dbRegion_create $block eco_anchor]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region eco_anchor]
    # The decap cells in the box give way to the group's registers, which need
    # wider free pieces of a row than the filler cells leave.
    set freed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::kit(decap_cells)} continue
        lassign [cell_centre $inst] x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        remove_cell $inst
        incr freed
    }
    figure anchor_decaps_removed $freed

    dict for {name inst} $members {
        lassign [cell_centre $inst] x y
        set x [expr {min(max($x, $x0 + 5.0), $x1 - 10.0)}]
        set y [expr {min(max($y, $y0 + 5.0), $y1 - 10.0)}]
        $inst setLocation [dbu $x] [dbu $y]
        $group addInst $inst
    }
    figure anchored_cells [llength [$group getInsts]]
    figure anchor_box_um [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
    return $group
}

proc release_anchor {group} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
