# ============================================================================
# synth.tcl
# gatesyn synthesis of Loches-IRC for one kit
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set settings [dict create -kit "" -top loches_irc -out "" -threads 4 -sdc "" -blackbox {} -liberty {} -lef {} -max_slvt 28]
set defines  {}
set sources  {}
set words    $argv
while {[llength $words]} {
    set words [lassign $words word]
    if {$word eq "--"} {
        set sources $words
        break
    } elseif {$word eq "-define"} {
        set words [lassign $words value]
        lappend defines $value
    } elseif {$word in {-blackbox -liberty -lef}} {
        set words [lassign $words value]
        dict lappend settings $word $value
    } elseif {[dict exists $settings $word]} {
        set words [lassign $words value]
        dict set settings $word $value
    } else {
        error "synth.tcl: unknown argument $word"
    }
}
set kit     [dict get $settings -kit]
set top     [dict get $settings -top]
set out     [dict get $settings -out]
set threads [dict get $settings -threads]
set sdc     [dict get $settings -sdc]
set boxes   [dict get $settings -blackbox]
set liberty [dict get $settings -liberty]
set lefs    [dict get $settings -lef]
set max_slvt [dict get $settings -max_slvt]
foreach name {kit out sdc liberty lefs} {
    if {[set $name] eq ""} { error "synth.tcl: -$name is required" }
}
if {![llength $sources]} { error "synth.tcl: no sources after --" }

file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# The first Liberty file gives the units. The technology LEF comes first and
# gives the wires, without which IHP takes the library's wire load model.
foreach file $liberty {
    read_liberty $file
}
read_lef -tech [lindex $lefs 0]
foreach file [lrange $lefs 1 end] {
    read_lef -library $file
}

if {$kit eq "asap7"} {
    # DFFHQx4 has no scan twin, so flops map to DFFHQN, which the flow swaps for SDFH.
    # Flops stay LVT, as the clock budget assumes. Scan flops and clock gates come
    # from the flow and the RTL, and the platform's smallest sizes are barred.
    set_dont_use {DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF* ICG*
                  *x1p*_ASAP7* *xp*_ASAP7*}

} elseif {$kit eq "ihp"} {
    # Scan flops and clock gates come from the flow and the RTL
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

} else {
    error "synth.tcl: unknown kit $kit"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that equivalence and sign-off pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_options [list -top $top]
foreach define $defines {
    lappend read_options -define $define
}
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

set ::irc_kit $kit
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out/stages
report_results
write_netlist $out/$top.v

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set counts [dict create cells 0 buffers 0 registers 0 clock_gates 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr counts buffers
    }
    if {[regexp {^(DFF|SDF|sg13g2_(s?df|dl))} $master]} {
        dict incr counts registers
    }
    if {[regexp {^(ICG|sg13g2_s?lgcp)} $master]} {
        dict incr counts clock_gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $threshold]
    }
}
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers]}]

set report [open $out/counts.txt w]
dict for {name value} $counts {
    puts $report [format "%-12s %8d" $name $value]
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]
puts $report [format "%-12s %8.1f" slvt_pct $slvt_share]
close $report

report_cell_usage > $out/cell_usage.txt

# The specification allows at most 28% of the cells in SLVT
if {$kit eq "asap7" && $slvt_share > $max_slvt} {
    error [format "synth.tcl: SLVT holds %.1f%% of the cells, over %s%%" $slvt_share $max_slvt]
}
