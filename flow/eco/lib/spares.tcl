# ============================================================================
# spares.tcl
# Spare cell clusters over the floorplan's bands
# ============================================================================

proc box_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# Places of count clusters, as {band index x y}: each band gets clusters in
# proportion to its area and at least one, on a grid of its own spread over
# its first box.
proc spare_sites {bands count} {
    set total 0.0
    dict for {band boxes} $bands {
        set total [expr {$total + [box_area [lindex $boxes 0]]}]
    }
    set shares [dict create]
    set given 0
    set remainders {}
    dict for {band boxes} $bands {
        set quota [expr {$count * [box_area [lindex $boxes 0]] / $total}]
        set whole [expr {max(1, int(floor($quota)))}]
        dict set shares $band $whole
        incr given $whole
        lappend remainders [list [expr {$quota - floor($quota)}] $band]
    }
    foreach entry [lsort -real -decreasing -index 0 $remainders] {
        if {$given >= $count} break
        dict incr shares [lindex $entry 1]
        incr given
    }

    set sites {}
    dict for {band clusters} $shares {
        lassign [lindex [dict get $bands $band] 0] x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set columns [expr {max(1, min($clusters, round(sqrt($clusters * $width / $height))))}]
        set rows [expr {int(ceil(double($clusters) / $columns))}]
        for {set index 0} {$index < $clusters} {incr index} {
            set row [expr {$index / $columns}]
            set in_row [expr {$row < $rows - 1 ? $columns : $clusters - $row * $columns}]
            set column [expr {$index % $columns}]
            set x [expr {$x0 + ($column + 0.5) * $width / $in_row}]
            set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
            lappend sites [list $band $index $x $y]
        }
    }
    return $sites
}

# One cluster: a tie-low cell whose net holds every input, and one cell of
# each kind with its output open, all dont_touch and placed at x, y for
# legalization. Returns the cells.
proc add_spare_cluster {band index x y} {
    set prefix spare_${band}_$index
    set tie [add_cell $::eco(tie_low) ${prefix}_tielo]
    set low [add_net ${prefix}_low]
    attach [signal_output $tie] $low
    set cells [list $tie]
    foreach {kind master} $::eco(spare_kinds) {
        set inst [add_cell $master ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { attach $iterm $low }
        }
        lappend cells $inst
    }
    foreach inst $cells {
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    return $cells
}
