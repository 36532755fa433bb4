# ============================================================================
# flat_timing.tcl
# Pair boundary slacks through block views or netlists
# ============================================================================

set root      [file normalize [file join [file dirname [info script]] ..]]
set sdc_dir   [expr {[info exists ::env(PAIR_SDC_DIR)] ? $::env(PAIR_SDC_DIR) : [file join $root constraints]}]
set kit_name  $::env(KIT)
set corner    $::env(FLAT_CORNER)
set analysis  $::env(FLAT_ANALYSIS)
set pair_dir  $::env(PAIR_DIR)
set block_dir $::env(BLOCK_VIEWS)
set output    $::env(FLAT_OUT)
set mode      $::env(FLAT_MODE)

if {$corner ni {slow typical fast}} {
    error "flat_timing: unknown corner $corner"
}
if {$mode ni {func shift}} {
    error "flat_timing: unknown mode $mode, func or shift"
}
if {$analysis ni {views flat}} {
    error "flat_timing: unknown analysis $analysis, views or flat"
}

set_thread_count $::env(THREADS)
set started [clock milliseconds]

# ----------------------------------------------------------------------------
# Libraries of the corner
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

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# Views: each instance is the block's timing view. Flat: each instance is
# the block's routed netlist with its own extraction of the corner. Both read
# the ring at the corner's wire capacitance, as the block's files are.
if {$analysis eq "views"} {
    read_lef     [file join $block_dir loches_irc.lef]
    read_liberty [file join $block_dir loches_irc_$corner.lib]
} else {
    read_verilog [file join $block_dir final.v]
}
read_verilog [file join $pair_dir final.v]
link_design -hier loches_irc_pair

set ring_spef $output.ring.spef
scale_spef [file join $pair_dir final.spef] $ring_spef [dict get $kit(rc_capacitance) $corner]
read_spef $ring_spef
if {$analysis eq "flat"} {
    foreach instance {u_irc0 u_irc1} {
        read_spef -path $instance [file join $block_dir loches_irc_$corner.spef]
    }
}

# Outputs that drive no load or no net, such as unused full-adder carries,
# have no wire to extract. Any other driver without parasitics stops the session.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $name -> section]} continue
    if {$name eq ""} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$section eq "unannotated" && ($net eq "" || [llength [get_pins -of_objects $net]] == 1)} continue
    lappend unannotated "$section $name"
}
if {$section eq "" || [llength $unannotated]} {
    error "flat_timing: drivers without parasitics\n[join [lrange $unannotated 0 19] \n]"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set ::irc_kit      $kit_name
set ::SIGNOFF_ROLE $corner

# The pair's budgets count from its clock ports. With the tree flag set, the
# constraints would count them from a register inside a block instead, which
# adds the block's insertion delay a second time in the flat analysis. They
# are read before the flag in both analyses, and the clocks propagated after.
set ::clock_tree_built 0
read_sdc [file join $sdc_dir pair_$mode.sdc]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Boundary points
# ----------------------------------------------------------------------------

proc port_group {name} {
    regsub {^c[01]_} $name {} base
    switch -glob -- $base {
        pt_in_*   { return pass_in }
        pt_out_*  { return pass_out }
        br*       { return branch }
        sym_*     { return symbol }
        cfg_*     { return register }
        scan_*    { return scan }
        rst_n     { return reset }
        reg_rst_n { return reset }
    }
    error "flat_timing: port $name belongs to no interface"
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# group, point name and the pin that every path of the point passes
set points {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    lappend points [list [port_group $name] $name $port]
}
foreach pin [get_pins {u_irc1/pt_in_valid u_irc1/pt_in_data[*]}] {
    lappend points [list abutment [get_full_name $pin] $pin]
}
if {[llength $points] < 600} {
    error "flat_timing: only [llength $points] boundary points found"
}

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------

# Worst path through a pin, one a path group, or empty where none passes
proc worst_path {pin delay} {
    set worst {}
    foreach path [find_timing_paths -through $pin -path_delay $delay] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc slack_text {path} {
    if {$path eq ""} { return none }
    return [format %.4f [get_property $path slack]]
}

set table [open $output.tsv.part w]
puts $table "# kit $kit_name mode $mode corner $corner analysis $analysis unit $kit(time_unit)"
puts $table [join {group point clock period setup hold} \t]

set worst_pins [dict create]
foreach point [lsort -index 1 -dictionary $points] {
    lassign $point group name pin
    set setup [worst_path $pin max]
    set hold  [worst_path $pin min]

    # The clock that captures the worst path sets the point's limit. A path
    # under a delay bound alone, as from a reset, takes its launching clock.
    set clock -
    set period -
    foreach path [list $setup $hold $setup $hold] side {endpoint endpoint startpoint startpoint} {
        if {$path eq ""} continue
        set found [get_property $path ${side}_clock]
        if {$found ne "" && $found ne "NULL"} {
            set clock  [get_name $found]
            set period [format %.4f [get_property $found period]]
            break
        }
    }
    puts $table [join [list $group $name $clock $period [slack_text $setup] [slack_text $hold]] \t]

    foreach {check path} [list setup $setup hold $hold] {
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {![dict exists $worst_pins $group,$check] || $slack < [lindex [dict get $worst_pins $group,$check] 1]} {
            dict set worst_pins $group,$check [list $pin $slack]
        }
    }
}
close $table

# ----------------------------------------------------------------------------
# Worst path of each interface
# ----------------------------------------------------------------------------

set report $output.rpt
file delete $report
dict for {key worst} $worst_pins {
    lassign [split $key ,] group check
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    with_output_to_variable text {
        report_checks -through [lindex $worst 0] -path_delay $delay -format full_clock_expanded -digits 4
    }
    set out [open $report a]
    puts $out "==== $group $check"
    puts $out $text
    close $out
}

file rename -force $output.tsv.part $output.tsv
puts [format "flat_timing: %s %s %s %s, %d points in %.1f s" $kit_name $mode $corner $analysis \
          [llength $points] [expr {([clock milliseconds] - $started) / 1000.0}]]
