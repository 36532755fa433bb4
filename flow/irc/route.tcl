# ============================================================================
# route.tcl
# Loches-IRC global routing and repair
# ============================================================================

source [file join [file dirname [info script]] .. $::env(BLOCK) setup.tcl]
load_stage 5_cts
load_constraints 1

foreach {layer adjustment} $kit(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file [stage_file 6_grt congestion.rpt] -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $kit(setup_margin)
repair_timing -hold  -hold_margin  $kit(hold_margin)
limit_fast_cells
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_file 6_grt congestion.rpt] -allow_congestion

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

if {$kit(antenna_cell) ne ""} {
    repair_antennas $kit(antenna_cell) -ratio_margin 30
    check_placement
}

estimate_parasitics -global_routing
report_route_figures [stage_file 6_grt congestion.rpt]
report_clock_tree_figures
report_utilization
report_timing_figures 6_grt
save_stage 6_grt
