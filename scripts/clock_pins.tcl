# ============================================================================
# clock_pins.tcl
# Clock arrival difference at the pair's blocks
# ============================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set sdc_dir  [expr {[info exists ::env(PAIR_SDC_DIR)] ? $::env(PAIR_SDC_DIR) : [file join $root constraints]}]
set kit_name $::env(KIT)
set corner   $::env(PINS_CORNER)
set pair_dir $::env(PAIR_DIR)
set views    $::env(BLOCK_VIEWS)
set apart    $::env(CLOCKS_APART)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Pair through the block's views
# ----------------------------------------------------------------------------

array set kit {}
source [file join $root flow irc $kit_name.tcl]
source [file join $root flow lib parasitics.tcl]

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
    read_lef $lef
}
foreach liberty $kit(libs,$corner) {
    read_liberty $liberty
}
read_lef     [file join $views loches_irc.lef]
read_liberty [file join $views loches_irc_$corner.lib]
read_verilog [file join $pair_dir final.v]
link_design loches_irc_pair

set ring_spef [file join $::env(PINS_OUT) ring_$corner.spef]
scale_spef [file join $pair_dir final.spef] $ring_spef [dict get $kit(rc_capacitance) $corner]
read_spef $ring_spef

set ::irc_kit      $kit_name
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 0
read_sdc [file join $sdc_dir pair_func.sdc]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# A chip that delivers reg_clk later than clk by CLOCKS_APART
if {$apart != 0} {
    set_clock_latency -source $apart [get_clocks reg_clk]
}

# ----------------------------------------------------------------------------
# Data checks on each block's clock pins
# ----------------------------------------------------------------------------

set failed 0
foreach instance {u_irc0 u_irc1} {
    foreach delay {max min} check {setup hold} {
        set paths [find_timing_paths -to [get_pins $instance/reg_clk] -path_delay $delay]
        if {[llength $paths] != 1} {
            puts "CLOCK PINS ERROR $instance $check: [llength $paths] checks found, 1 expected"
            set failed 1
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set verdict [expr {$slack >= 0 ? "met" : "VIOLATED"}]
        if {$slack < 0} { set failed 1 }
        puts [format "clock pins %s %s %s %s, clocks %s apart: slack %.4f %s" $kit_name $corner $instance $check $apart $slack $verdict]
    }
}
report_checks -to [get_pins u_irc0/reg_clk] -path_delay min_max -format full_clock_expanded -digits 4
puts [expr {$failed ? "CLOCK PINS FAIL" : "CLOCK PINS PASS"}]
