# ============================================================================
# finish.tcl
# Loches-IRC ECO repair on extracted wires, fill and final files
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 8_2_route
load_constraints 1
set block [ord::get_db_block]
set spef  [stage_file 8_eco extracted.spef]

foreach {layer adjustment} $kit(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set added   [read_added_cells 8_1_patch]
set start   [start_cells $added]
set places  [cell_places $start]
set masters [dict create]
foreach inst $start {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [cell_states]

# Start cells stay locked through the stage, which the repair neither moves
# nor sizes and buffer insertion does not push aside: unlocked, the IHP
# decap cells that the release's fill step named FILLER_ made room for a
# buffer.
set statuses [hold_cells $start]

proc legalize {places} {
    detailed_placement
    check_placement
    set moved [moved_cells $places]
    if {[llength $moved]} { error "[llength $moved] start cells moved, such as [lindex $moved 0]" }
}

proc route_edits {pins states step} {
    set nets [clear_edited_wires $pins $states]
    global_route -end_incremental -allow_congestion
    detailed_route {*}$::route_args -output_drc [stage_file 8_eco drc.rpt]
    puts "$step: $nets nets routed again, [detailed_route_num_drvs] router violations"
    return $nets
}

# The patch's paths run through the added cells or into them. Registers on
# a clock leaf that gained a register see their clock later, so their paths
# count too: on the ASAP7 patch one such scan link lost 0.9 ps of hold.
set patch_cells [dict keys $added]
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [[[clock_iterm $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend patch_cells [[$iterm getInst] getName] }
    }
}
set patch_cells [lsort -unique $patch_cells]

extract_corners $spef
report_corner_slacks routed_

# ----------------------------------------------------------------------------
# Release nets that the patch loads
# ----------------------------------------------------------------------------

# A release net that gained the patch's loads slows the release's own paths
# through it: on IHP the core reset's first stage, which the read
# multiplexer now reads, left br1_tready 17 ps short. Where a release load of
# such a net has less setup slack than the margin, or the net's driver is
# one that the kit names, the patch's loads move behind a buffer of their
# own, beside the driver, so that the release's loads see one pin more and
# no more wire. The repairs leave the named drivers' nets alone.
set setup_margin [expr {$kit(routed_setup_margin) ne "" ? $kit(routed_setup_margin) : $kit(setup_margin)}]
set shared [dict create]
foreach name [dict keys $added] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        lassign [net_driver $net] kind driver
        if {$kind ne "cell" || [dict exists $added [$driver getName]]} continue
        dict lappend shared $net $iterm
    }
}
set split_drivers [expr {[info exists eco(split_drivers)] ? $eco(split_drivers) : {}}]
set split_cell    [expr {[info exists eco(split_buffer)] ? $eco(split_buffer) : $kit(port_buffer)}]
set forced_nets {}
set split 0
set pins [net_pins]
set states [cell_states]
global_route -start_incremental
dict for {net loads} $shared {
    set slack ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm in $loads} continue
        set pin_slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} { set slack $pin_slack }
    }
    lassign [net_driver $net] kind driver
    set forced 0
    foreach pattern $split_drivers {
        if {[string match $pattern [$driver getName]]} { set forced 1 }
    }
    if {$forced} {
        lappend forced_nets $net
    } elseif {$slack eq "" || $slack >= $setup_margin} {
        continue
    }
    # The buffer goes beside the driver, so that the patch's wire leaves the release net
    set location [cell_centre $driver]
    insert_buffer -buffer_cell $split_cell -load_pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
        -location $location -buffer_name eco_split_$split -net_name eco_split_net_$split
    # Repair may not size the buffer up, which would load the release net
    lassign [net_driver [[lindex $loads 0] getNet]] kind buffer
    $buffer setDoNotTouch 1
    incr split
}
legalize $places
set rerouted [route_edits $pins $states "load split"]
extract_corners $spef
figure split_buffers $split

# ----------------------------------------------------------------------------
# Setup on the patch's paths
# ----------------------------------------------------------------------------

# Setup is repaired where a path of the patch misses the release's routed
# margin (ASAP7: the placement margin). With the start cells unlocked, the
# repair swapped the threshold of over a thousand of them on one trial
# patch, and moved a register. It rebuilds no logic, removes no buffer and
# leaves the clock tree, so that it adds buffers and sizes added cells alone.
set misses [timing_misses max $setup_margin [concat $patch_cells [new_cells $before]]]
figure estimate_setup_endpoints [dict size $misses]
if {[dict size $misses]} {
    set pins [net_pins]
    set states [cell_states]
    global_route -start_incremental
    foreach net $forced_nets { $net setDoNotTouch 1 }
    repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_buffer_removal {*}$eco(setup_repair_args)
    foreach net $forced_nets { $net setDoNotTouch 0 }
    limit_fast_cells
    legalize $places
    incr rerouted [route_edits $pins $states "setup repair"]
    extract_corners $spef
}
set setup_cells [llength [new_cells $before]]
figure setup_repair_cells $setup_cells

# ----------------------------------------------------------------------------
# Slew and capacitance of the patch's nets
# ----------------------------------------------------------------------------

# The limits are repaired with a margin on the nets of the added cells
# alone; the release's nets met sign-off's limits and are held. Without the
# margin, a net of the ASAP7 patch left the flow's extraction under the
# 320 ps limit and sign-off's at 321.7 ps.
set pins [net_pins]
set states [cell_states]
global_route -start_incremental
set held [hold_nets [concat [dict keys $added] [new_cells $before]]]
foreach net $forced_nets { $net setDoNotTouch 1 }
repair_design -slew_margin $eco(limit_margin_pct) -cap_margin $eco(limit_margin_pct)
foreach net $forced_nets { $net setDoNotTouch 0 }
release_nets $held
legalize $places
incr rerouted [route_edits $pins $states "limit repair"]
extract_corners $spef
figure limit_repair_cells [expr {[llength [new_cells $before]] - $setup_cells}]

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------

# As in the release's last stage: endpoints of the patch's paths under the
# hold margin at any corner get delay cells at their pins, round by round,
# each round routed and extracted afresh.
set delay_cells 0
for {set round 1} {$round <= $eco(hold_rounds)} {incr round} {
    set misses [timing_misses min $kit(eco_hold_margin) [concat $patch_cells [new_cells $before]]]
    if {$round == 1} { figure estimate_hold_endpoints [dict size $misses] }
    puts "hold round $round: [dict size $misses] endpoints under the margin"
    if {![dict size $misses]} break

    set pins [net_pins]
    set states [cell_states]
    global_route -start_incremental
    dict for {name miss} $misses {
        lassign $miss pin slack
        set needed [expr {max(1, int(ceil(($kit(eco_hold_margin) - $slack) / $kit(hold_cell_delay))))}]
        for {set index 0} {$index < $needed} {incr index} {
            insert_buffer -buffer_cell $kit(hold_cell) -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
            incr delay_cells
        }
    }
    legalize $places
    incr rerouted [route_edits $pins $states "hold round $round"]
    extract_corners $spef
}
figure hold_cells $delay_cells
report_corner_slacks repaired_

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes back into the free sites, under the release's names where a gap
# is unchanged; on IHP between the decap cells. The router then checks the
# rows with the fill in place, as in the release.
filler_placement $kit(fill_cells)
global_connect
check_placement
detailed_route {*}$route_args -output_drc [stage_file 8_eco drc.rpt]
figure router_violations [detailed_route_num_drvs]
if {$kit(antenna_cell) ne ""} {
    figure antenna_nets [check_antennas -report_file [stage_file 8_eco antenna.rpt]]
}
set moved [moved_cells $places]
if {[llength $moved]} { error "[llength $moved] start cells moved, such as [lindex $moved 0]" }
release_cells $statuses

# ----------------------------------------------------------------------------
# Final files and figures
# ----------------------------------------------------------------------------

set repair [lsearch -all -inline -not -glob [new_cells $before] FILLER_*]
write_cell_names 8_eco added $repair
figure repair_cells  [llength $repair]
figure nets_rerouted $rerouted
figure fill_cells    [llength [lsearch -all -glob [new_cells $before] FILLER_*]]

set resized 0
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} { incr resized }
}
figure cells_resized $resized

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      [stage_file 8_eco odb]
write_db      [stage_file final odb]
write_def     [stage_file final def]
write_verilog [stage_file final v]

extract_parasitics -for_timing -ext_model_file $kit(rcx_rules)
write_spef [stage_file final spef]
report_clock_tree_figures
report_utilization
report_timing_figures 8_eco
figure run_seconds [expr {[clock seconds] - $eco_started}]
write_figures 8_eco
