# ============================================================================
# rewire.tcl
# Loches-IRC metal-only ECO connections on spare cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(METAL_START)
load_constraints 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare gate by kind (spare_BAND_N_KIND), with its cluster's tie-low net
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([A-Z0-9]+)_([0-9]+)_([a-z0-9]+?)(_[0-9]+)?$} [$inst getName] -> band index kind]} continue
    if {$kind eq "tielo"} continue
    dict lappend spares $kind $inst
}
dict for {kind insts} $spares {
    puts "spares $kind: [llength $insts]"
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest unused spare of a kind to a point
set used [dict create]
proc take_spare {kind point} {
    global spares used
    if {![dict exists $spares $kind]} { error "no spare cells of kind $kind" }
    set best ""
    foreach inst [dict get $spares $kind] {
        if {[dict exists $used [$inst getName]] || [$inst getName] in $::metal(shut_spares)} continue
        set length [distance [cell_centre $inst] $point]
        if {$best eq "" || $length < $best_length} {
            set best $inst
            set best_length $length
        }
    }
    if {$best eq ""} { error "every spare of kind $kind is used" }
    dict set used [$best getName] 1
    return $best
}

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------

proc cell_pin {reference} {
    set cut [string last / $reference]
    set inst [find_cell [string range $reference 0 [expr {$cut - 1}]]]
    if {$inst eq ""} { error "no cell for $reference" }
    return [pin_of $inst [string range $reference [expr {$cut + 1}] end]]
}

proc centroid {points} {
    if {![llength $points]} { error "a plan gate has no placed neighbour" }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# ----------------------------------------------------------------------------
# Plan gates
# ----------------------------------------------------------------------------

# Each bit's OR gate ahead of the read data register, its cube input, and
# the product term of the cube's last gate that holds the register while no
# read is loaded (the enable and the register's own output)
proc source_cell {iterm} {
    # Driver behind buffers and inverters
    set net [$iterm getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind ne "cell"} { return "" }
        set inputs [lsearch -all -inline -not [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : ""} }] ""]
        if {[llength $inputs] != 1 || [[$driver getMaster] isSequential]} { return $driver }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Gates of the plan, each with the pins of the start that it may read or
# take over, by kind: a bit's gate has its bit's, a shared gate every bit's.
set gates {}
set shared_cuts [dict create]
foreach bit $metal(version_bits) {
    set register [find_cell "u_regs.rdata_q\[$bit\]\$_DFFE_PP_"]
    if {$register eq ""} { error "no read data register for bit $bit" }
    lassign [net_driver [[pin_of $register D] getNet]] kind or_gate
    if {$kind ne "cell" || ![string match $metal(or2_pattern) [[$or_gate getMaster] getName]]} {
        error "read data bit $bit is not driven by an OR gate"
    }
    set cube [pin_of $or_gate $metal(cube_pin)]
    lassign [net_driver [$cube getNet]] kind cube_driver
    if {$kind ne "cell" || [string match eco_* [$cube_driver getName]]} {
        error "the cube input of [$or_gate getName] is not driven by release 1.0's read multiplexer"
    }
    set cuts [dict create cube [list $cube]]

    # The hold term: the input that the register's own output reaches, and
    # its partner in the same product (A1 with A2, B1 with B2)
    set last $cube_driver
    if {[string match $metal(inverter_pattern) [[$last getMaster] getName]]} {
        lassign [net_driver [[pin_of $last A] getNet]] kind last
    }
    foreach iterm [$last getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[source_cell $iterm] eq $register && [regexp {^[AB][12]$} $pin]} {
            set partner [string map {1 2 2 1} $pin]
            dict set cuts hold_q [list $iterm]
            dict set cuts hold_enable [list [pin_of $last $partner]]
        }
    }
    puts "bit $bit: [$or_gate getName]/$metal(cube_pin) on [[$cube getNet] getName], from [$cube_driver getName]"
    if {[dict exists $cuts hold_q]} {
        puts "bit $bit: hold term [$last getName] [[[lindex [dict get $cuts hold_q] 0] getMTerm] getName] and [[[lindex [dict get $cuts hold_enable] 0] getMTerm] getName]"
    }
    dict for {kind iterms} $cuts {
        dict lappend shared_cuts $kind {*}$iterms
    }
    foreach {template kind pins drives} $metal(bit_gates) {
        set name [string map [list @ $bit] $template]
        if {$drives ne "" && ![dict exists $cuts $drives]} { error "bit $bit has no $drives pin" }
        lappend gates $name $kind [string map [list @ $bit] $pins] $drives $cuts
    }
}
set bit_gates $gates
set gates {}
foreach {name kind pins drives} $metal(decode) {
    lappend gates $name $kind $pins $drives $shared_cuts
}
lappend gates {*}$bit_gates

# Spare choice, each gate nearest to the pins it joins that are known by then
set chosen [dict create]
foreach {name kind pins drives cuts} $gates {
    set points {}
    dict for {pin source} $pins {
        switch [lindex $source 0] {
            pin  { lassign [net_driver [[cell_pin [lindex $source 1]] getNet]] driver_kind driver
                   lappend points [cell_centre $driver] }
            gate { if {[dict exists $chosen [lindex $source 1]]} { lappend points [cell_centre [dict get $chosen [lindex $source 1]]] } }
            cut  { lassign [net_driver [[lindex [dict get $cuts [lindex $source 1]] 0] getNet]] driver_kind driver
                   lappend points [cell_centre $driver] }
        }
    }
    if {$drives ne ""} {
        foreach iterm [dict get $cuts $drives] {
            lappend points [cell_centre [$iterm getInst]]
        }
    }
    foreach {other other_kind other_pins other_drives other_cuts} $gates {
        if {[dict exists $chosen $other]} {
            dict for {pin source} $other_pins {
                if {$source eq [list gate $name]} { lappend points [cell_centre [dict get $chosen $other]] }
            }
        }
    }
    dict set chosen $name [take_spare $kind [centroid $points]]
    puts [format "gate %-20s %-6s %s" $name $kind [[dict get $chosen $name] getName]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Each plan gate drives a net of its own name. A spare input leaves its
# cluster's tie-low net for its source, and the cube net moves from the OR
# gate to the bit's gate, whose output takes the OR gate's input.
set edits {}
proc edit {iterm net} {
    global edits
    set old [$iterm getNet]
    lappend edits [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    attach $iterm $net
}

# The spares and their tie-low nets are dont_touch, which the edits lift
# and then restore.
set held_nets {}
foreach {name kind pins drives cuts} $gates {
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held_nets $net
        }
    }
}
foreach {name kind pins drives cuts} $gates {
    set inst [dict get $chosen $name]
    set output [signal_output $inst]
    if {[$output getNet] ne "NULL"} { error "spare [$inst getName] already drives [[$output getNet] getName]" }
    edit $output [add_net $name]
}
# Nets on the cut pins, taken before any pin moves
set cut_nets [dict create]
foreach {name kind pins drives cuts} $gates {
    dict for {cut iterms} $cuts {
        dict set cut_nets $name $cut [[lindex $iterms 0] getNet]
    }
}
foreach {name kind pins drives cuts} $gates {
    set inst [dict get $chosen $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $pins $pin]} { error "plan gate $name leaves pin $pin of [$inst getName] open" }
        set source [dict get $pins $pin]
        switch [lindex $source 0] {
            low  { if {![string match spare_*_low [[$iterm getNet] getName]]} { error "[$inst getName]/$pin is not on its tie-low net" } }
            pin  { edit $iterm [[cell_pin [lindex $source 1]] getNet] }
            gate { edit $iterm [find_net [lindex $source 1]] }
            cut  { edit $iterm [dict get $cut_nets $name [lindex $source 1]] }
            default { error "plan gate $name has an unknown source $source" }
        }
    }
}
foreach {name kind pins drives cuts} $gates {
    if {$drives eq ""} continue
    foreach iterm [dict get $cuts $drives] {
        edit $iterm [find_net $name]
    }
}
foreach {name kind pins drives cuts} $gates {
    [dict get $chosen $name] setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again alone;
# every other net keeps its wiring.
set fix_nets [lsort [dict keys $::eco_touched]]
foreach name $fix_nets {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
figure spare_gates_used        [dict size $chosen]
figure estimate_nets_rerouted  [llength $fix_nets]
figure estimate_cells_added    0
foreach band {S1 S2 S3 M N} {
    set count 0
    dict for {name inst} $chosen {
        if {[string match spare_${band}_* [$inst getName]]} { incr count }
    }
    figure spare_gates_used_$band $count
}

write_names [stage_file 8_1_rewire nets] $fix_nets
set out [open [stage_file 8_1_rewire edits] w]
foreach entry $edits {
    puts $out [join $entry " "]
}
close $out
set out [open [stage_file 8_1_rewire gates] w]
dict for {name inst} $chosen {
    puts $out [format "%-20s %-24s %-24s %s" $name [$inst getName] [[$inst getMaster] getName] [cell_centre $inst]]
}
close $out
figure run_seconds [expr {[clock seconds] - $eco_started}]
save_stage 8_1_rewire
