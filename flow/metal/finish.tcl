# ============================================================================
# finish.tcl
# Loches-IRC metal-only ECO database, parasitics and timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_def [stage_file 8_3_splice def]
load_constraints 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# Every cell of the start keeps its master, place and orientation
set start_places [dict create]
set in [open $::env(METAL_START_DEF)]
set inside 0
while {[gets $in line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
        dict set start_places $name [list $master $x $y [string map {FN MY FS MX N R0 S R180} $orient]]
    }
}
close $in
set changed 0
set count 0
foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne $now} {
        puts "changed cell $name"
        incr changed
    }
}
figure start_cells   [dict size $start_places]
figure cells         $count
figure cells_changed [expr {$changed + [dict size $start_places] - $count}]
figure nets_rerouted [llength [read_names [stage_file 8_1_rewire nets]]]

# ----------------------------------------------------------------------------
# Final files and figures
# ----------------------------------------------------------------------------

write_db      [stage_file 8_eco odb]
write_db      [stage_file final odb]
file copy -force [stage_file 8_3_splice def] [stage_file final def]
write_verilog [stage_file final v]

extract_parasitics -for_timing -ext_model_file $kit(rcx_rules)
write_spef [stage_file final spef]
foreach corner $kit(corners) {
    set scale [dict get $kit(rc_capacitance) $corner]
    if {$scale == 1.0} {
        read_spef -corner $corner [stage_file final spef]
    } else {
        scale_spef [stage_file final spef] [stage_file 8_eco spef.$corner] $scale
        read_spef -corner $corner [stage_file 8_eco spef.$corner]
        file delete [stage_file 8_eco spef.$corner]
    }
}
report_corner_slacks ""

# Slack at the read data registers that VERSION sets
foreach bit $metal(version_bits) {
    set pin [get_pins "u_regs.rdata_q\\\[$bit\\\]\$_DFFE_PP_/D"]
    foreach corner $kit(corners) {
        figure version_bit_${bit}_setup_$corner [format %.4g [get_property [lindex [find_timing_paths -to $pin -corner $corner -path_delay max] 0] slack]]
        figure version_bit_${bit}_hold_$corner  [format %.4g [get_property [lindex [find_timing_paths -to $pin -corner $corner -path_delay min] 0] slack]]
    }
}
report_clock_tree_figures
report_utilization
report_timing_figures 8_eco
figure run_seconds [expr {[clock seconds] - $eco_started}]
write_figures 8_eco
