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

# The grid is sized for the kit's design power density; the netlist's own
# estimate, without clock tree and repair, is reported beside it.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set power     [expr {$kit(power_density) * $core_area}]
set density   [expr {$power / $kit(supply_volts) / $core_area}]
set budget   [expr {$kit(ir_share_pct) / 100.0 * $kit(supply_volts)}]

# A quarter of the budget goes to the rails between straps, the rest to the
# straps that cross band M without a feed from M6.
set rail_drop  [expr {0.25 * $budget}]
set strap_drop [expr {$budget - $rail_drop}]

set first_strap [lindex $kit(strap_layers) 0]
lassign [dict get $kit(strap_limits) $first_strap] least most
set rail_span  [longest_span $rail_drop $density $kit(row_height) [rail_ohms]]
set step       [expr {4 * $kit(row_height)}]
set pitch($first_strap) [repeating_pitch [expr {max($least, min($most, $rail_span))}] [expr {$die_x1 - $die_x0}] $kit(site_width)]

figure grid_power_mw      [format %.2f [expr {1000.0 * $power}]]
figure netlist_power_mw   [format %.2f [expr {1000.0 * [estimated_power]}]]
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
    # M5 crosses band M fed only at its ends, where M6 straps run.
    lassign [dict get $plan bands M] band_m
    lassign $band_m m_x0 m_y0 m_x1 m_y1
    set span [expr {$m_y1 - $m_y0}]
    set width [expr {[dict get $kit(sheet_ohms) $first_strap] * $density * $pitch($first_strap) * $span ** 2 / (8.0 * $strap_drop)}]
    set width [expr {max([dict get $kit(strap_widths) $first_strap], ceil($width / 0.004) * 0.004)}]
    add_pdn_stripe -grid core -layer $first_strap -width $width -spacing $width -pitch $pitch($first_strap) \
        -offset [expr {[vertical_offset $pitch($first_strap)] - $width}]
    figure strap_width_um [format %.3f $width]

    # M6 holds no strap in band M, where the pass-through crosses.
    lassign [lrange $kit(strap_layers) 1 end] cross_layer upper_layer pin_layer
    lassign [dict get $kit(strap_limits) $cross_layer] least most
    set cross_width [dict get $kit(strap_widths) $cross_layer]
    set south_count [expr {int(floor(($m_y0 - $core_y0 - $cross_width) / $least))}]
    set north_count [expr {int(floor(($core_y1 - $m_y1 - $cross_width) / $least))}]
    add_pdn_stripe -grid core -layer $cross_layer -width $cross_width -spacing $cross_width -pitch $least \
        -offset [expr {$least / 2.0}] -number_of_straps $south_count
    if {$north_count > 0} {
        add_pdn_stripe -grid core -layer $cross_layer -width $cross_width -spacing $cross_width -pitch $least \
            -offset [expr {$m_y1 - $core_y0 + $least / 2.0}] -number_of_straps $north_count
    }
    figure cross_straps_south $south_count
    figure cross_straps_north $north_count

    lassign [dict get $kit(strap_limits) $upper_layer] least most
    set upper_pitch [repeating_pitch $most [expr {$die_x1 - $die_x0}] $kit(site_width)]
    set upper_width [dict get $kit(strap_widths) $upper_layer]
    add_pdn_stripe -grid core -layer $upper_layer -width $upper_width -spacing $upper_width -pitch $upper_pitch \
        -offset [expr {[vertical_offset $upper_pitch] - $upper_width}]

    lassign [dict get $kit(strap_limits) $pin_layer] least most
    set pin_width [dict get $kit(strap_widths) $pin_layer]
    add_pdn_stripe -grid core -layer $pin_layer -width $pin_width -spacing $pin_width -pitch $most \
        -offset [expr {$most / 2.0}] -extend_to_boundary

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

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
