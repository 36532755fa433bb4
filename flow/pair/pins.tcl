# ============================================================================
# pins.tcl
# Loches-IRC pair pins facing the blocks' pins
# ============================================================================

proc put_pin {name edge layer offset} {
    upvar 1 pins pins
    lassign [die_box] x0 y0 x1 y1
    switch $edge {
        west  { set location [list $x0 $offset] }
        east  { set location [list $x1 $offset] }
        south { set location [list $offset $y0] }
        north { set location [list $offset $y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set pins $name [list $edge $layer $offset]
}

# ----------------------------------------------------------------------------
# Pins of one block
# ----------------------------------------------------------------------------

# Each such port stands on the die edge straight out from its block pin, on
# the same layer, so that its buffer sits in the ring between them. The
# pass-through pins thus keep the blocks' offsets, shifted by the ring.
set pins [dict create]
set shared {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set iterms [block_iterms [$bterm getNet]]
    if {[llength $iterms] == 1} {
        lassign [block_pin [lindex $iterms 0]] edge layer x y
        put_pin [$bterm getName] $edge $layer [expr {$edge in {west east} ? $y : $x}]
    } elseif {[llength $iterms] == 2} {
        lappend shared [$bterm getName]
    } else {
        error "port [$bterm getName] reaches [llength $iterms] block pins"
    }
}

# ----------------------------------------------------------------------------
# Shared clocks, resets and test controls
# ----------------------------------------------------------------------------

# North middle, over the shared edge, so that both blocks' clock pins lie
# equally far from the clock pin; clk takes the middle track.
set order [list scan_mode scan_en rst_n reg_clk clk reg_rst_n]
set shared [lsort -command {apply {{a b} { upvar 1 order order; expr {[lsearch $order $a] - [lsearch $order $b]} }}} $shared]
if {[llength $shared] != [llength $order]} { error "shared ports differ from the plan: $shared" }
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set layer $kit(edge_layer)
lassign [track_positions $layer] origin pitch count
set spacing [expr {4 * 2 * $kit(pin_pitch_tracks) * $pitch}]
set middle  [snap_track $layer [expr {($die_x0 + $die_x1) / 2.0}]]
set first   [expr {$middle - [lsearch $shared clk] * $spacing}]
set taken {}
dict for {name pin} $pins {
    lassign $pin edge pin_layer offset
    if {$edge eq "north" && $pin_layer eq $layer} { lappend taken $offset }
}
set index 0
foreach name $shared {
    set offset [expr {$first + $index * $spacing}]
    foreach other $taken {
        if {abs($other - $offset) < 2 * $pitch} { error "pin $name at $offset meets a block pin's offset $other" }
    }
    put_pin $name north $layer $offset
    incr index
}
figure shared_pins [llength $shared]
figure pins        [dict size $pins]
