# ============================================================================
# place.tcl
# Loches-IRC banded placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] units.tcl]
load_stage 3_pdn
load_constraints
set plan [read_plan [stage_file floorplan tcl]]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# Each unit is held to its band for a first placement by wire length alone,
# which adds no buffers; regions are closed to all other cells, so the few
# that have no group (ties) join the central column. The regions then go,
# and timed placement and repair start from the banded placement.
lassign [assign_groups $unit_rules] groups open
foreach inst $open {
    dict set groups $inst M.centre
}
set sides [dict get $plan sides]
set region_of [dict create]
dict for {inst group} $groups {
    dict set region_of $inst [expr {[dict exists $sides $group] ? [dict get $sides $group] : $group}]
}
set grouped [create_group_regions $plan $region_of]
figure grouped_cells $grouped
figure free_cells    [llength $open]

set density [expr {min(0.95, [dict get $plan density] + 0.05)}]
global_placement -density $density {*}$kit(place_args)
remove_group_regions

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set reset_ports [ports_matching *rst_n]
set lengths [stitch_scan_chains clk reg_clk 7 [expr {8 * $kit(row_height)}] $reset_ports]
figure scan_chain_lengths [join $lengths /]

# ----------------------------------------------------------------------------
# Handshake outputs
# ----------------------------------------------------------------------------

# The core reset reaches about 7,500 registers and also gates br*_tready and
# sym_tvalid, whose budgets leave under half a period; their branch stays off
# the reset's buffer tree.
set handshakes [concat [ports_matching {br*_tready sym_tvalid}] [ports_matching {cfg_*ready cfg_*valid}]]
set branches [split_port_branches [lsort -unique $handshakes] 4 $kit(port_buffer)]
figure port_branch_nets $branches

# Every switching port meets a buffer first, so that its load and drive are the
# buffer's whatever logic lies behind it.
buffer_ports -inputs -outputs -buffer_cell $kit(port_buffer)

global_placement -timing_driven -incremental -density $density {*}$kit(place_args)

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_utilization
report_timing_figures 4_place
figure scan_enable_fanout [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
save_stage 4_place
