# ============================================================================
# route.tcl
# Loches-IRC routes of the patched nets
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 8_1_patch
load_constraints 1
set block [ord::get_db_block]

proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend names [$net getName] }
    }
    return $names
}

set unrouted [unrouted_nets]
figure estimate_nets_to_route [llength $unrouted]

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

# The router finds the nets whose pins its saved guides no longer cover, and
# those that have none, and routes them alone around the others' guides.
foreach {layer adjustment} $kit(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The release's congestion markers go first, so that the report holds this
# route's alone.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
file delete [stage_file 8_2_route congestion.rpt]

global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_file 8_2_route congestion.rpt] -allow_congestion
report_route_figures [stage_file 8_2_route congestion.rpt]

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------

detailed_route {*}$route_args -output_drc [stage_file 8_2_route drc.rpt]
figure router_violations [detailed_route_num_drvs]
if {$kit(antenna_cell) ne ""} {
    figure antenna_nets [check_antennas -report_file [stage_file 8_2_route antenna.rpt]]
}

set left [unrouted_nets]
figure nets_routed    [expr {[llength $unrouted] - [llength $left]}]
figure nets_unrouted  [llength $left]
foreach name [lrange $left 0 9] {
    puts "unrouted $name"
}
figure run_seconds [expr {[clock seconds] - $eco_started}]
save_stage 8_2_route
