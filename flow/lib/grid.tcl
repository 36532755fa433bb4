# ============================================================================
# grid.tcl
# Strap sizing from the IR-drop budget
# ============================================================================

# Estimated power in watts at the slow corner, with the kit's input activity
proc estimated_power {} {
    set_power_activity -input -activity $::kit(activity)
    return [lindex [sta::design_power [lindex [sta::scenes] 0]] 3]
}

# Resistance per micron of wire on a layer at a width
proc wire_ohms {layer width} {
    return [expr {[dict get $::kit(sheet_ohms) $layer] / $width}]
}

# Rails of several layers run in parallel.
proc rail_ohms {} {
    set conductance 0.0
    foreach layer $::kit(rail_layers) {
        set conductance [expr {$conductance + 1.0 / [wire_ohms $layer $::kit(rail_width)]}]
    }
    return [expr {1.0 / $conductance}]
}

# Longest span between feeds of a wire that carries current density along
# a strip of some width: a wire fed at both ends drops J s r L^2 / 8.
proc longest_span {drop density strip ohms} {
    return [expr {sqrt(8.0 * $drop / ($density * $strip * $ohms))}]
}

# Pitch that divides the die width, so that vertical straps repeat across the
# shared edge of abutted instances.
proc repeating_pitch {longest die_width step} {
    set count [expr {int(ceil($die_width / $longest))}]
    return [expr {round($die_width / $count / $step) * $step}]
}

# Drop at the middle of a wire fed at both ends, span apart
proc line_drop {density strip ohms span} {
    return [expr {$density * $strip * $ohms * $span ** 2 / 8.0}]
}

# Least width of the layer's width table at or above a width
proc on_width_table {layer width} {
    if {![dict exists $::kit(width_steps) $layer]} { return [expr {ceil($width / 0.004 - 1e-9) * 0.004}] }
    lassign [dict get $::kit(width_steps) $layer] first step
    set steps [expr {max(0, int(ceil(($width - $first) / $step - 1e-9)))}]
    return [expr {$first + $steps * $step}]
}

# Lowest and highest pin of the pass-through on its own layer
proc pass_band {plan} {
    set offsets {}
    dict for {name pin} [dict get $plan pins] {
        lassign $pin edge layer offset
        if {$layer eq $::kit(pass_layer) && $edge in {west east}} { lappend offsets $offset }
    }
    return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
