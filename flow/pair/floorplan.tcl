# ============================================================================
# floorplan.tcl
# Loches-IRC pair outline, abutted blocks, ring pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_netlist
load_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two blocks side by side inside the ring, u_irc0 west and u_irc1 east
set block_master [[ord::get_db] findMaster loches_irc]
set block_width  [microns [$block_master getWidth]]
set block_height [microns [$block_master getHeight]]
lassign $kit(ring_width)  ring_x ring_y
lassign $kit(core_margin) margin_x margin_y
set die_width  [expr {2.0 * $ring_x + 2.0 * $block_width}]
set die_height [expr {2.0 * $ring_y + $block_height}]

set sites [expr {int(floor(($die_width - 2.0 * $margin_x) / $kit(site_width) + 1e-9))}]
set rows  [expr {int(floor(($die_height - 2.0 * $margin_y) / $kit(row_height) + 1e-9))}]
initialize_floorplan -site $kit(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $sites * $kit(site_width)}] [expr {$margin_y + $rows * $kit(row_height)}]]
if {$kit(tracks) ne ""} {
    source $kit(tracks)
} else {
    foreach {layer x_pitch y_pitch} $kit(track_pitches) {
        set offset [expr {[dict exists $kit(track_offsets) $layer] ? [dict get $kit(track_offsets) $layer] : 0.0}]
        make_tracks $layer -x_offset $offset -x_pitch $x_pitch -y_offset $offset -y_pitch $y_pitch
    }
}
set_routing_layers -signal $kit(signal_layers) -clock $kit(clock_layers)

figure die_width_um  [format %.3f $die_width]
figure die_height_um [format %.3f $die_height]
figure block_width_um  [format %.3f $block_width]
figure block_height_um [format %.3f $block_height]

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

# The shared edge puts u_irc0's east pins onto u_irc1's west pins, and the
# blocks' own straps meet there.
place_macro -macro_name u_irc0 -location [list $ring_x $ring_y] -orientation R0 -exact
place_macro -macro_name u_irc1 -location [list [expr {$ring_x + $block_width}] $ring_y] -orientation R0 -exact
foreach name {u_irc0 u_irc1} {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

lassign $kit(block_halo) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
if {$kit(tap_cell) ne ""} {
    tapcell -distance $kit(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
        -halo_width_x $halo_x -halo_width_y $halo_y
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

set plan [dict create kit $::env(KIT) ring $kit(ring_width) pins $pins]
write_plan_dict $plan [stage_file floorplan tcl]
report_utilization
save_stage 1_floorplan
