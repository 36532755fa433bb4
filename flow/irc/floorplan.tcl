# ============================================================================
# floorplan.tcl
# Loches-IRC outline, bands, pins and taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_netlist
load_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze. It holds the placed cells and taps of
# the freeze candidate at the specification's utilization, 1.5 times as high
# as wide, with the width a whole number of grid steps, so that an abutted
# neighbour finds the pins of the vertical pin layer on its own tracks.
lassign $kit(outline)     die_width die_height
lassign $kit(core_margin) margin_x margin_y
set sites       [expr {round(($die_width - 2.0 * $margin_x) / $kit(site_width))}]
set rows        [expr {round(($die_height - 2.0 * $margin_y) / $kit(row_height))}]
set core_width  [expr {$sites * $kit(site_width)}]
set core_height [expr {$rows * $kit(row_height)}]
set steps       [expr {$core_width / $kit(width_grid)}]
if {abs($core_width + 2.0 * $margin_x - $die_width) > 1e-6 || abs($core_height + 2.0 * $margin_y - $die_height) > 1e-6
    || abs($steps - round($steps)) > 1e-6} {
    error "outline $kit(outline) is off the site, row or width grid"
}
set synth_area    [cell_area [logic_cells]]
set scan_increase [scan_area_increase]

initialize_floorplan -site $kit(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
if {$kit(tracks) ne ""} {
    source $kit(tracks)
} else {
    foreach {layer x_pitch y_pitch} $kit(track_pitches) {
        set offset [expr {[dict exists $kit(track_offsets) $layer] ? [dict get $kit(track_offsets) $layer] : 0.0}]
        make_tracks $layer -x_offset $offset -x_pitch $x_pitch -y_offset $offset -y_pitch $y_pitch
    }
}
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

figure synth_area_um2    [format %.1f $synth_area]
figure scan_increase_um2 [format %.1f $scan_increase]
figure scan_density      [format %.4f [expr {($synth_area + $scan_increase) / ($core_width * $core_height)}]]
figure die_width_um     [format %.3f $die_width]
figure die_height_um    [format %.3f $die_height]
figure aspect           [format %.4f [expr {$die_height / $die_width}]]
figure core_rows        $rows

# ----------------------------------------------------------------------------
# Unit groups
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] units.tcl]
lassign [assign_groups $unit_rules] groups open
set areas [group_areas $groups]
foreach group [lsort [dict keys $areas]] {
    puts [format "group %-40s %10.1f um2" $group [dict get $areas $group]]
}
puts "cells without a group: [llength $open]"

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# Every band is filled to the same density, so its height follows its area.
proc band_area {areas prefix} {
    set total 0.0
    dict for {group area} $areas {
        if {[string first $prefix $group] == 0 || ($prefix eq "M" && [string match engine* $group])} {
            set total [expr {$total + $area}]
        }
    }
    return $total
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set grouped_area [tcl::mathop::+ {*}[dict values $areas]]
set density      [expr {$grouped_area / ($core_width * $core_height)}]
set band_rows    [dict create]
foreach band {S1 S2 S3 N} {
    set height [expr {[band_area $areas $band] / ($density * $core_width)}]
    dict set band_rows $band [expr {max(4, round($height / $kit(row_height)))}]
}
dict set band_rows M [expr {$rows - [tcl::mathop::+ {*}[dict values $band_rows]]}]

set plan [dict create]
set regions [dict create]
set bands [dict create]
set y $core_y0
foreach band {S1 S2 S3 M N} {
    set top [expr {$y + [dict get $band_rows $band] * $kit(row_height)}]
    dict set bands $band [list [list $core_x0 $y $core_x1 $top]]
    set band_box($band) [list $core_x0 $y $core_x1 $top]
    set y $top
}
foreach band {S1 S2 S3 N} {
    dict set regions $band [dict get $bands $band]
}

# Band M: engines on both sides of the central column of the R bank and
# operand buffers, balanced by area; the pass-through register sits at
# mid-width and mid-height across the column.
lassign $band_box(M) m_x0 m_y0 m_x1 m_y1
set m_height [expr {$m_y1 - $m_y0}]
set side_area(west) 0.0
set side_area(east) 0.0
set groups_region [dict create]
set engines [lmap group [dict keys $areas] { if {[string match engine* $group]} { set group } else { continue } }]
set engines [lsort -command {apply {{a b} { upvar 1 areas areas; expr {[dict get $areas $b] > [dict get $areas $a] ? 1 : -1} }}} $engines]
foreach engine $engines {
    set side [expr {$side_area(west) <= $side_area(east) ? "west" : "east"}]
    set side_area($side) [expr {$side_area($side) + [dict get $areas $engine]}]
    lappend side_engines($side) $engine
}
set west_width [snap_down [expr {$side_area(west) / ($density * $m_height)}] $kit(site_width)]
set east_width [snap_down [expr {$side_area(east) / ($density * $m_height)}] $kit(site_width)]
set centre_x0  [expr {$m_x0 + $west_width}]
set centre_x1  [expr {$m_x1 - $east_width}]
foreach side {west east} {
    set box [expr {$side eq "west" ? [list $m_x0 $m_y0 $centre_x0 $m_y1] : [list $centre_x1 $m_y0 $m_x1 $m_y1]}]
    foreach engine [expr {[info exists side_engines($side)] ? $side_engines($side) : {}}] {
        dict set groups_region $engine M.$side
    }
    dict set regions M.$side [list $box]
}

set pass_area [expr {[dict exists $areas M.pass] ? [dict get $areas M.pass] : 0.0}]
set pass_rows [expr {max(2, int(ceil($pass_area / ($density * ($centre_x1 - $centre_x0)) / $kit(row_height))))}]
set middle    [expr {$m_y0 + round(($m_height / 2.0) / $kit(row_height)) * $kit(row_height)}]
set pass_y0   [expr {$middle - ($pass_rows / 2) * $kit(row_height)}]
set pass_y1   [expr {$pass_y0 + $pass_rows * $kit(row_height)}]
dict set regions M.pass   [list [list $centre_x0 $pass_y0 $centre_x1 $pass_y1]]
dict set regions M.centre [list [list $centre_x0 $m_y0 $centre_x1 $pass_y0] [list $centre_x0 $pass_y1 $centre_x1 $m_y1]]

dict set plan kit            $::env(KIT)
dict set plan density        [format %.4f $density]
dict set plan pass_middle    $middle
dict set plan bands          $bands
dict set plan regions        $regions
foreach band {S1 S2 S3 M N} {
    figure band_${band}_rows [dict get $band_rows $band]
}
figure band_density [format %.4f $density]

dict set plan sides $groups_region

# ----------------------------------------------------------------------------
# Pins, taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

if {$kit(tap_cell) ne ""} {
    tapcell -distance $kit(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell)
} else {
    cut_rows
}

write_plan $plan [stage_file floorplan json]
write_plan_dict $plan [stage_file floorplan tcl]
report_utilization
save_stage 1_floorplan
