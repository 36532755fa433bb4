# ============================================================================
# route.tcl
# Loches-IRC routes of the fix's nets around held wiring
# ============================================================================

# The router also moves neighbours and clock trunks on a routed database,
# even where their wires are fixed. This scratch session therefore reads
# the rewired DEF, makes every other routed net special with its own shapes
# as special wiring, and routes the fix's nets alone. Only their wiring is
# taken from it (splice.py).

source [file join [file dirname [info script]] setup.tcl]
read_def [stage_file 8_1_rewire def]
set block [ord::get_db_block]

set fix_nets [dict create]
foreach name [read_names [stage_file 8_1_rewire nets]] {
    dict set fix_nets $name 1
}

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------

set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $fix_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    incr held
}
figure held_nets   $held
figure held_shapes $shapes
figure fix_nets    [dict size $fix_nets]

# ----------------------------------------------------------------------------
# Routes of the fix's nets
# ----------------------------------------------------------------------------

lassign $metal(route_layers) bottom top
set_routing_layers -signal $bottom-$top
global_route -congestion_report_file [stage_file 8_2_route congestion.rpt] -allow_congestion
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $kit(route_time_limit) \
    -output_drc [stage_file 8_2_route drc.rpt]
figure router_violations [detailed_route_num_drvs]
if {$kit(antenna_cell) ne ""} {
    figure antenna_nets [check_antennas -report_file [stage_file 8_2_route antenna.rpt]]
}

set unrouted 0
dict for {name flag} $fix_nets {
    set net [find_net $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        puts "unrouted $name"
        incr unrouted
    }
}
figure nets_unrouted $unrouted

# The held shapes served as obstacles alone, and some (the router's patches)
# have no form as special wiring in DEF, so they go before the DEF is
# written. The splice takes the fix's nets alone from it.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
figure run_seconds [expr {[clock seconds] - $eco_started}]
write_def [stage_file 8_2_route def]
write_figures 8_2_route
