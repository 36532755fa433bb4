# ============================================================================
# pdn.tcl
# Loches-IRC power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_scan
load_constraints
set plan [read_plan [stage_file floorplan tcl]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

# The grid is sized for the kit's design power density, in current per area,
# to the kit's drop aim, which lies under the specification's limit. The
# netlist's own estimate, without clock tree and repair, is reported beside it.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set core_area  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set power      [expr {$kit(power_density) * $core_area}]
set density    [expr {$kit(power_density) / $kit(supply_volts)}]
# Straps are sized where the cells draw most, over the mean.
set peak       [expr {$kit(peak_factor) * $density}]
set budget     [expr {$kit(ir_aim_pct) / 100.0 * $kit(supply_volts)}]
foreach {level share} $kit(drop_shares) {
    set drop($level) [expr {$share * $budget}]
}

# Each rail serves the two rows that it borders.
set rail_strip [expr {2 * $kit(row_height)}]
set first_strap [lindex $kit(strap_layers) 0]
lassign [dict get $kit(strap_limits) $first_strap] least most
set rail_span [longest_span $drop(rails) $peak $rail_strip [rail_ohms]]
set pitch($first_strap) [repeating_pitch [expr {max($least, min($most, $rail_span))}] $die_width $kit(site_width)]
set estimate(rails) [line_drop $peak $rail_strip [rail_ohms] $pitch($first_strap)]

figure grid_power_mw      [format %.2f [expr {1000.0 * $power}]]
figure netlist_power_mw   [format %.2f [expr {1000.0 * [estimated_power]}]]
figure current_density    [format %.3f [expr {1e6 * $density}]]
figure peak_density       [format %.3f [expr {1e6 * $peak}]]
figure rail_span_um       [format %.1f $rail_span]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $kit(supply_layer)
set rail_pitch [expr {2 * $kit(row_height)}]
foreach layer $kit(rail_layers) {
    add_pdn_stripe -grid core -layer $layer -width $kit(rail_width) -pitch $rail_pitch -offset 0 -followpins
}

proc vertical_offset {pitch} {
    upvar 1 core_x0 core_x0 die_x0 die_x0
    return [expr {$die_x0 + $pitch / 2.0 - $core_x0}]
}

if {$kit(supply_layer) eq $first_strap} {
    # One strap layer, which is also the supply pin layer
    set width [dict get $kit(strap_widths) $first_strap]
    add_pdn_stripe -grid core -layer $first_strap -width $width -pitch $pitch($first_strap) \
        -offset [expr {[vertical_offset $pitch($first_strap)] - $width}] -spacing $width -extend_to_boundary
    add_pdn_connect -grid core -layers [list [lindex $kit(rail_layers) end] $first_strap]
    figure strap_width_um [format %.3f $width]
} else {
    lassign [lrange $kit(strap_layers) 1 end] cross_layer upper_layer pin_layer

    # M6 keeps out of the pass-through's pin band and a margin, and runs
    # everywhere else at its least pitch.
    lassign [pass_band $plan] band_y0 band_y1
    set keep_y0 [expr {$band_y0 - $kit(pass_margin)}]
    set keep_y1 [expr {$band_y1 + $kit(pass_margin)}]
    set cross_width [dict get $kit(strap_widths) $cross_layer]
    lassign [dict get $kit(strap_limits) $cross_layer] cross_pitch most
    set pair [expr {3 * $cross_width}]
    # Offsets are strap centres. The last pair south of the keep-out ends on
    # its edge, and the first pair north of it starts there.
    set south_offset [snap_down [expr {fmod($keep_y0 - $core_y0 - $pair, $cross_pitch)}] 0.004]
    set north_offset [expr {$keep_y1 - $core_y0 + $cross_width / 2.0}]
    set south_count [expr {int(floor(($keep_y0 - $core_y0 - $south_offset - $pair) / $cross_pitch + 1e-9)) + 1}]
    set north_count [expr {int(floor(($core_y1 - $keep_y1 - $pair) / $cross_pitch)) + 1}]
    set last_south [expr {$core_y0 + $south_offset + ($south_count - 1) * $cross_pitch}]
    set cross_span [expr {$core_y0 + $north_offset - $last_south}]

    # M5 crosses the keep-out fed only from M6 on both sides. Where the width
    # table ends, the straps come closer.
    set widest [lindex [dict get $kit(width_steps) $first_strap] end]
    while 1 {
        set width [expr {[dict get $kit(sheet_ohms) $first_strap] * $peak * $pitch($first_strap) * $cross_span ** 2 / (8.0 * $drop($first_strap))}]
        set width [on_width_table $first_strap [expr {max([dict get $kit(strap_widths) $first_strap], $width)}]]
        if {$width <= $widest || $pitch($first_strap) <= [lindex [dict get $kit(strap_limits) $first_strap] 0]} break
        set count [expr {round($die_width / $pitch($first_strap)) + 1}]
        set pitch($first_strap) [expr {round($die_width / $count / $kit(site_width)) * $kit(site_width)}]
    }
    set width [expr {min($width, $widest)}]
    set estimate($first_strap) [line_drop $peak $pitch($first_strap) [wire_ohms $first_strap $width] $cross_span]
    set estimate(rails) [line_drop $peak $rail_strip [rail_ohms] $pitch($first_strap)]
    add_pdn_stripe -grid core -layer $first_strap -width $width -spacing $width -pitch $pitch($first_strap) \
        -offset [expr {[vertical_offset $pitch($first_strap)] - $width}]
    figure strap_width_um [format %.3f $width]

    add_pdn_stripe -grid core -layer $cross_layer -width $cross_width -spacing $cross_width -pitch $cross_pitch \
        -offset $south_offset -number_of_straps $south_count
    add_pdn_stripe -grid core -layer $cross_layer -width $cross_width -spacing $cross_width -pitch $cross_pitch \
        -offset $north_offset -number_of_straps $north_count
    figure keep_out_um        [format "%.2f %.2f" $keep_y0 $keep_y1]
    figure cross_straps_south $south_count
    figure cross_straps_north $north_count
    figure cross_span_um      [format %.2f $cross_span]

    # M7 spans between M6 feeds, M8 between M7 feeds; vertical straps divide
    # the die width, so that they repeat across the shared edge. The M6 straps
    # beside the keep-out also carry half of its current.
    set upper_width [dict get $kit(strap_widths) $upper_layer]
    lassign [dict get $kit(strap_limits) $upper_layer] least most
    set cross_strip [expr {($cross_pitch + $cross_span) / 2.0}]
    set span [longest_span $drop($cross_layer) $peak $cross_strip [wire_ohms $cross_layer $cross_width]]
    set upper_pitch [repeating_pitch [expr {max($least, min($most, $span))}] $die_width $kit(site_width)]
    set estimate($cross_layer) [line_drop $peak $cross_strip [wire_ohms $cross_layer $cross_width] $upper_pitch]
    add_pdn_stripe -grid core -layer $upper_layer -width $upper_width -spacing $upper_width -pitch $upper_pitch \
        -offset [expr {[vertical_offset $upper_pitch] - $upper_width}]
    figure upper_pitch_um [format %.3f $upper_pitch]

    # The supply pins are the M8 straps, over the full height and through
    # both side edges.
    set pin_width [dict get $kit(strap_widths) $pin_layer]
    lassign [dict get $kit(strap_limits) $pin_layer] least most
    set span [longest_span $drop($upper_layer) $peak $upper_pitch [wire_ohms $upper_layer $upper_width]]
    set pin_pitch [snap_down [expr {max($least, min($most, $span))}] $kit(row_height)]
    set estimate($upper_layer) [line_drop $peak $upper_pitch [wire_ohms $upper_layer $upper_width] $pin_pitch]
    add_pdn_stripe -grid core -layer $pin_layer -width $pin_width -spacing $pin_width -pitch $pin_pitch \
        -offset [expr {$pin_pitch / 2.0}] -extend_to_boundary
    figure pin_pitch_um [format %.3f $pin_pitch]

    set layers [concat $kit(rail_layers) [lrange $kit(strap_layers) 0 end]]
    foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
        if {$lower in $kit(rail_layers) && $upper in $kit(rail_layers)} {
            add_pdn_connect -grid core -layers [list $lower $upper]
        } elseif {$upper eq $first_strap} {
            add_pdn_connect -grid core -layers [list $lower $upper] {*}$kit(rail_via_limit)
        } elseif {[dict exists $kit(cut_pitch) $lower]} {
            add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $kit(cut_pitch) $lower]
        } else {
            add_pdn_connect -grid core -layers [list $lower $upper]
        }
    }
}
figure strap_pitch_um [format %.3f $pitch($first_strap)]

# Drop of the wires alone, against the aim; the cuts take the rest
set wires 0.0
foreach level [lsort [array names estimate]] {
    figure drop_${level}_mv [format %.2f [expr {1000.0 * $estimate($level)}]]
    set wires [expr {$wires + $estimate($level)}]
}
figure drop_wires_pct [format %.2f [expr {100.0 * $wires / $kit(supply_volts)}]]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
