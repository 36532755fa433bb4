# ============================================================================
# place.tcl
# Loches-IRC pair port buffers in the ring
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn
load_constraints

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer in the ring, between its pin and the
# block pin that faces it.
buffer_ports -inputs -outputs -buffer_cell $kit(port_buffer)

global_placement -timing_driven -density 0.60

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_utilization
report_timing_figures 4_place
save_stage 4_place
