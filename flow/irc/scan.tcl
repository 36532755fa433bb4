# ============================================================================
# scan.tcl
# Loches-IRC scan flop swap
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan
load_constraints

# Chains are stitched by location after the first global placement.
set plain [llength [plain_flops]]
set swapped [swap_scan_flops scan_en]
figure scan_flops $swapped
if {$swapped != $plain || [llength [plain_flops]]} { error "scan swap left [llength [plain_flops]] plain flops" }

report_utilization
save_stage 2_scan
