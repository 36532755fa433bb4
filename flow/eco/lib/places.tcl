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
