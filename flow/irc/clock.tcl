# ============================================================================
# clock.tcl
# Loches-IRC clock tree from the north middle entry
# ============================================================================

source [file join [file dirname [info script]] .. $::env(BLOCK) setup.tcl]
load_stage 4_place
load_constraints

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The tree builder spends skew on timing unless a limit bounds it; the
# limit leaves the rest of the specification's skew to routing.
clock_tree_synthesis \
    -buf_list                     $kit(clock_buffers) \
    -root_buf                     $kit(clock_root) \
    -sink_clustering_size         $kit(cluster_size) \
    -sink_clustering_max_diameter $kit(cluster_diameter) \
    -max_skew                     $kit(tree_skew)

# Port budgets follow the tree's mean arrival from here on.
load_constraints 1
estimate_parasitics -placement
report_clock_latency > [stage_file 5_cts latency.rpt]
report_clock_skew    > [stage_file 5_cts skew.rpt]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

report_clock_tree_figures

repair_design
repair_timing -setup -setup_margin $kit(setup_margin)
repair_timing -hold  -hold_margin  $kit(hold_margin)
limit_fast_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree_figures
report_utilization
report_timing_figures 5_cts
save_stage 5_cts
