# ============================================================================
# pins.tcl
# Loches-IRC pin plan from the interface table
# ============================================================================

proc put_pin {name edge layer offset} {
    upvar 1 plan plan
    lassign [die_box] x0 y0 x1 y1
    switch $edge {
        west  { set location [list $x0 $offset] }
        east  { set location [list $x1 $offset] }
        south { set location [list $offset $y0] }
        north { set location [list $offset $y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set plan pins $name [list $edge $layer $offset]
}

# A row of pins along an edge, centred on a position, on every step-th track
proc put_pin_row {names edge layer centre step} {
    upvar 1 plan plan
    lassign [track_positions $layer] origin pitch count
    set spacing [expr {$step * $pitch}]
    set first [expr {[snap_track $layer $centre] - (([llength $names] - 1) / 2) * $spacing}]
    set index 0
    foreach name $names {
        put_pin $name $edge $layer [expr {$first + $index * $spacing}]
        incr index
    }
    return [list $first [expr {$first + ([llength $names] - 1) * $spacing}]]
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set die_middle [expr {($die_x0 + $die_x1) / 2.0}]
set edge_step  [expr {2 * $kit(pin_pitch_tracks)}]

# ----------------------------------------------------------------------------
# Pass-through
# ----------------------------------------------------------------------------

# West and east take one list of offsets, so that abutted instances meet
# pin on pin at the middle of band M.
set pass_in  [concat [ports_matching pt_in_data*]  [ports_matching pt_in_valid]]
set pass_out [concat [ports_matching pt_out_data*] [ports_matching pt_out_valid]]
if {[llength $pass_in] != [llength $pass_out]} { error "pass-through ports differ: [llength $pass_in] in, [llength $pass_out] out" }
lassign [track_positions $kit(pass_layer)] origin pitch count
set pass_spacing [expr {$kit(pin_pitch_tracks) * $pitch}]
set pass_first   [expr {[snap_track $kit(pass_layer) $middle] - ([llength $pass_in] / 2) * $pass_spacing}]
set index 0
foreach in $pass_in out $pass_out {
    set offset [expr {$pass_first + $index * $pass_spacing}]
    put_pin $in  west $kit(pass_layer) $offset
    put_pin $out east $kit(pass_layer) $offset
    incr index
}

# ----------------------------------------------------------------------------
# Branch inputs, south
# ----------------------------------------------------------------------------

put_pin_row [ports_matching {br0_*}] south $kit(edge_layer) [expr {$die_x0 + ($die_x1 - $die_x0) / 4.0}] $edge_step
put_pin_row [ports_matching {br1_*}] south $kit(edge_layer) [expr {$die_x0 + 3.0 * ($die_x1 - $die_x0) / 4.0}] $edge_step

# ----------------------------------------------------------------------------
# North: register access, clocks and resets, symbols, test
# ----------------------------------------------------------------------------

# clk takes the middle track, the register clock and resets stand beside it.
set clock_pins [list rst_n reg_clk clk reg_rst_n]
lassign [put_pin_row $clock_pins north $kit(edge_layer) $die_middle [expr {4 * $edge_step}]] clock_x0 clock_x1
set gap [expr {8 * $edge_step * [lindex [track_positions $kit(edge_layer)] 1]}]

set register_pins [ports_matching {cfg_*}]
set register_span [expr {([llength $register_pins] - 1) * $edge_step * [lindex [track_positions $kit(edge_layer)] 1]}]
put_pin_row $register_pins north $kit(edge_layer) [expr {$clock_x0 - $gap - $register_span / 2.0}] $edge_step

set east_pins [concat [ports_matching {sym_*}] [ports_matching {scan_*}]]
set east_span [expr {([llength $east_pins] - 1) * $edge_step * [lindex [track_positions $kit(edge_layer)] 1]}]
put_pin_row $east_pins north $kit(edge_layer) [expr {$clock_x1 + $gap + $east_span / 2.0}] $edge_step

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[dict exists $plan pins [$bterm getName]]} { continue } else { $bterm getName }
}]
if {[llength $unplaced]} { error "ports outside the pin plan: $unplaced" }
