# ============================================================================
# patch.tcl
# Loches-IRC functional patch and spare cells on the routed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_START)
source $::env(ECO_PATCH)
if {$patch(kit) ne $::env(KIT)} { error "the patch is for $patch(kit), the layout for $::env(KIT)" }
set block [ord::get_db_block]
set bands [dict get [read_plan $::env(ECO_PLAN)] bands]

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

set constants 0
set referenced [dict create]
foreach entry [concat $patch(instances) $patch(registers)] {
    dict for {pin reference} [dict get $entry pins] {
        if {[lindex $reference 0] eq "const"} { incr constants }
        if {[lindex $reference 0] in {new driver pin port}} { dict set referenced $reference 1 }
    }
}
foreach entry $patch(reconnect) {
    if {[lindex [dict get $entry net] 0] eq "const"} { incr constants }
    dict set referenced [dict get $entry net] 1
}
set passed_buffers [dict create]
dict for {reference flag} $referenced {
    if {[lindex $reference 0] ne "pin"} continue
    foreach name [lindex [pin_source [lindex $reference 1] [lindex $reference 2]] 1] {
        dict set passed_buffers $name 1
    }
}
# A gate that the patch removes may be gone already, taken out by the
# flow's repair.
set removed_nets 0
set absent 0
foreach name $patch(remove) {
    set inst [find_cell $name]
    if {$inst eq ""} { incr absent; continue }
    incr removed_nets [llength [lmap iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { set iterm } else { continue } }]]
}

set fill 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $kit(fill_cells) {
        if {[string match $pattern $master]} { incr fill; break }
    }
}
set spare_gates [expr {[llength $eco(spare_kinds)] / 2}]
set clusters [expr {max([dict size $bands], round($eco(spare_share) * [llength [logic_cells]] / $spare_gates))}]
set fanout_limit [liberty_fanout_limit $kit(libs,slow)]
set registers [llength $patch(registers)]
set leaf_buffers [expr {$fanout_limit eq "" ? 0 : $registers}]
figure estimate_patch_cells       [llength $patch(instances)]
figure estimate_registers         $registers
figure estimate_spare_cells       [expr {$clusters * $spare_gates}]
figure estimate_tie_cells         [expr {$constants + $clusters}]
figure estimate_leaf_buffers_max  $leaf_buffers
figure estimate_cells_added_max   [expr {[llength $patch(instances)] + $registers + $clusters * ($spare_gates + 1) + $constants + $leaf_buffers}]
figure estimate_fill_removed      $fill
figure estimate_passed_buffers    [dict size $passed_buffers]
figure estimate_dead_gates_min    [expr {[llength $patch(remove)] - $absent + [dict size $passed_buffers]}]
figure estimate_cells_removed_min [expr {$fill + [llength $patch(remove)] - $absent + [dict size $passed_buffers]}]
# Each register adds a scan link, its enable and clock pins; each cluster its tie net.
figure estimate_nets_to_reroute   [expr {[dict size $referenced] + [llength $patch(reconnect)] + $removed_nets + [dict size $passed_buffers] + 4 * $registers + $clusters + $constants}]

# ----------------------------------------------------------------------------
# Fill and start cells
# ----------------------------------------------------------------------------

# On ASAP7 the fill masters include the DECAP fill. The IHP decap cells
# stay where the release placed them, since Activ density rests on them.
figure fill_removed [remove_fill_cells $kit(fill_cells)]

set start [$block getInsts]
set places [cell_places $start]
set statuses [hold_cells $start]
set chains [scan_chains]
set reset_ports [ports_matching *rst_n]
figure start_scan_flops [llength [chain_flops]]

# ----------------------------------------------------------------------------
# Patch cells and connections
# ----------------------------------------------------------------------------

set clock_pins {}
set new_registers {}
set stitched [dict create]
foreach entry $patch(instances) {
    add_cell [dict get $entry master] [dict get $entry name]
}
foreach entry $patch(registers) {
    set twin [scan_master [dict get $entry master]]
    if {$twin eq ""} { error "register [dict get $entry name]: [dict get $entry master] has no scan twin" }
    lappend new_registers [list [add_cell $twin [database_name [dict get $entry name]]] [dict get $entry clock]]
}

foreach entry [concat $patch(instances) $patch(registers)] {
    set inst [find_cell [dict get $entry name]]
    set clocked 0
    dict for {pin reference} [dict get $entry pins] {
        set iterm [pin_of $inst $pin]
        switch [lindex $reference 0] {
            const   { tie_pin $iterm [lindex $reference 1] }
            clock   { lappend clock_pins [list $iterm [lindex $reference 1]]; set clocked 1 }
            default { attach $iterm [reference_net $reference] }
        }
    }
    if {[dict exists $entry clock] && !$clocked} {
        lappend clock_pins [list [clock_iterm $inst] [dict get $entry clock]]
    }
}

foreach entry $patch(reconnect) {
    set inst [find_cell [dict get $entry instance]]
    if {$inst eq ""} { error "patch reconnects [dict get $entry instance], which is not in the layout" }
    set iterm [pin_of $inst [dict get $entry pin]]
    set reference [dict get $entry net]
    if {[lindex $reference 0] eq "const"} {
        tie_pin $iterm [lindex $reference 1]
    } else {
        attach $iterm [reference_net $reference]
    }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A removed scan flop leaves its chain joined around it. The patch finds
# its dead gates in the synthesized netlist, where nothing else reads them;
# in the layout a scan link may pass through one of them (on ASAP7 the link
# into u_regs.ar_addr[3] runs through an inverter of the read multiplexer),
# and repair's buffers stand between them. So a gate goes only where every
# load lies on gates that go too, and each round's sweep of the cells left
# without loads, buffers among them, may free more.
set doomed [dict create]
foreach name $patch(remove) {
    set inst [find_cell $name]
    if {$inst eq ""} continue
    if {[lsearch -exact [concat {*}[dict values $chains]] $inst] >= 0} { bypass_flop chains $inst }
    dict set doomed [$inst getName] 1
}
set removed 0
set swept [sweep_dead_logic]
while {1} {
    set cells [dict create]
    foreach name [dict keys $doomed] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { dict unset doomed $name } else { dict set cells $inst 1 }
    }
    set kept [live_cells $cells]
    set dead [lmap inst [dict keys $cells] { if {[dict exists $kept $inst]} continue; set inst }]
    if {![llength $dead]} break
    foreach inst $dead {
        dict unset doomed [$inst getName]
        remove_cell $inst
        incr removed
    }
    lappend swept {*}[sweep_dead_logic]
}
dict for {inst load} $kept {
    puts "kept [$inst getName], which $load reads"
}
set listed [dict create]
foreach name $patch(remove) {
    dict set listed [database_name $name] 1
}
set others [llength [lmap name $swept { if {[dict exists $listed $name]} continue; set name }]]
figure removed_gates_absent [expr {$absent}]
figure removed_gates_kept   [dict size $kept]
figure removed_gates        [expr {[llength $patch(remove)] - $absent - [dict size $kept]}]
figure swept_cells          $others
figure dead_gates           [expr {$removed + [llength $swept]}]
figure driver_nets_by_name  $::eco_driver_nets
figure driver_copies        [llength [dict keys $::eco_added eco_copy_*]]
foreach name $swept {
    puts "swept $name"
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

seed_places [lmap name [dict keys $::eco_added] { $block findInst $name }]

# The added cells spread from there under a density target around the
# locked start cells. Legalized from their first places alone, a trial
# patch of 2,000 gates on ASAP7 filled every free site near its centre: the
# incremental global route overflowed by 3,572 tracks and detailed routing
# ended with 329 violations after 25 minutes. Spread, it overflowed by 29
# and routed clean in a minute.
# A kit may hold the error power pipeline in a band around the slicer that
# feeds it. Placed by wire length alone on IHP, the pipeline stretched from
# the slicer to the register file, 1,200 um, and its squares missed setup by
# more than 2 ns; only its result needs to reach the register file, in a
# register clock period.
set anchor_group ""
if {[info exists eco(anchor_cones)]} {
    set anchor_group [anchor_cones $eco(anchor_cones) $eco(anchor_sources) $eco(anchor_margin) [dict keys $::eco_added]]
}

global_placement -incremental -density $eco(place_density) {*}$kit(place_args)
set seeds [cell_places [lmap entry $new_registers { lindex $entry 0 }]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_cells 0
foreach site [spare_sites $bands $clusters] {
    lassign $site band index x y
    set cells [add_spare_cluster $band $index $x $y]
    incr spare_cells [expr {[llength $cells] - 1}]
    dict incr clusters_of $band
}
foreach band [dict keys $bands] {
    figure spare_clusters_$band [dict get $clusters_of $band]
}
global_connect

# Only the added cells move, into free sites near their first places.
detailed_placement
if {$anchor_group ne ""} {
    release_anchor $anchor_group
}
set displacements {}
dict for {name place} $seeds {
    lassign $place x y
    lassign [[$block findInst $name] getLocation] legal_x legal_y
    lappend displacements [microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
}
set displacements [lsort -real $displacements]
if {[llength $displacements]} {
    figure register_displacement_median_um [format %.1f [lindex $displacements [expr {[llength $displacements] / 2}]]]
    figure register_displacement_max_um    [format %.1f [lindex $displacements end]]
}

# ----------------------------------------------------------------------------
# Scan and clock of the registers, at their legal places
# ----------------------------------------------------------------------------

# Chains keep their clock domain: each register joins a chain whose flops
# share its clock, in its own band where the chain passes there.
set domains [dict create]
dict for {index chain} $chains {
    dict lappend domains [flop_clock [lindex $chain 0]] $index
}
foreach entry $new_registers {
    lassign $entry inst clock
    if {![dict exists $domains $clock]} { error "register [$inst getName]: no scan chain on clock $clock" }
    lassign [cell_centre $inst] x y
    set band_box [core_box]
    set band_name none
    dict for {band boxes} $bands {
        lassign [lindex $boxes 0] x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1} { set band_box [lindex $boxes 0]; set band_name $band }
    }
    lassign [stitch_flop chains $inst [dict get $domains $clock] $band_box] index position
    puts [format "register %-40s band %-3s chain %d, position %d" [$inst getName] $band_name $index $position]
    dict incr stitched $index
}

set leaf_buffers {}
foreach entry $clock_pins {
    lassign $entry iterm clock
    if {![info exists leaves($clock)]} { set leaves($clock) [clock_leaves $clock] }
    set buffer [clock_register leaves($clock) $iterm $fanout_limit]
    if {$buffer ne ""} {
        lappend leaf_buffers [$buffer getName]
        puts "leaf buffer [$buffer getName] for [[$iterm getInst] getName]"
    }
}

foreach name [dict keys $::eco_added] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "added cell $name has its input [[$iterm getMTerm] getName] open" }
    }
}

# Added leaf buffers stand on their register's place until legalized.
if {[llength $leaf_buffers]} {
    global_connect
    detailed_placement
}
check_placement
set moved [moved_cells $places]
if {[llength $moved]} { error "[llength $moved] start cells moved, such as [lindex $moved 0]" }
release_cells $statuses
check_chain_ends $chains $reset_ports

# ----------------------------------------------------------------------------
# Wires and figures
# ----------------------------------------------------------------------------

figure nets_to_reroute [clear_touched_wires]
figure patch_cells     [llength $patch(instances)]
figure registers       [llength $new_registers]
figure tie_cells       [llength [dict keys $::eco_added eco_tie_*]]
figure spare_cells     $spare_cells
figure spare_clusters  [llength [dict keys $::eco_added spare_*_tielo]]
figure leaf_buffers    [llength $leaf_buffers]
figure cells_added     [dict size $::eco_added]
figure cells_removed   [expr {[dict get $::figures fill_removed] + [dict size $::eco_removed]}]
figure scan_flops      [llength [chain_flops]]
figure scan_chain_lengths [join [lmap {index chain} $chains { llength $chain }] /]
figure stitched_by_chain  [join [lmap {index count} [lsort -stride 2 -integer -index 0 $stitched] { string cat $index: $count }] /]
report_utilization
figure run_seconds [expr {[clock seconds] - $eco_started}]

write_cell_names 8_1_patch added   [dict keys $::eco_added]
write_cell_names 8_1_patch removed [dict keys $::eco_removed]
save_stage 8_1_patch
