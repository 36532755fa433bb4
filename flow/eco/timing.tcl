# ============================================================================
# timing.tcl
# Loches-IRC ECO timing of one mode at every corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage final
load_constraints 1
set mode $::env(TIMING_MODE)

# The final parasitics, read by each corner at its own capacitance
set spef [stage_file final spef]
foreach corner $kit(corners) {
    set scale [dict get $kit(rc_capacitance) $corner]
    if {$scale == 1.0} {
        read_spef -corner $corner $spef
    } else {
        scale_spef $spef [stage_file timing_$mode spef.$corner] $scale
        read_spef -corner $corner [stage_file timing_$mode spef.$corner]
        file delete [stage_file timing_$mode spef.$corner]
    }
}

report_corner_slacks ""
figure setup_tns [format %.4g [total_negative_slack -max]]
figure hold_tns  [format %.4g [total_negative_slack -min]]
foreach corner $kit(corners) {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > [stage_file timing_${mode}_$corner setup.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > [stage_file timing_${mode}_$corner hold.rpt]
}
set slow [lindex $kit(corners) 0]
set fast [lindex $kit(corners) end]
write_worst_paths max $slow 5 [stage_file timing_$mode worst5_setup.txt]
write_worst_paths min $fast 5 [stage_file timing_$mode worst5_hold.txt]
report_checks -path_delay max -fields {slew cap fanout} > [stage_file timing_$mode worst_setup.rpt]
report_checks -path_delay min -fields {slew cap fanout} > [stage_file timing_$mode worst_hold.rpt]
report_clock_tree_figures
write_figures timing_$mode
