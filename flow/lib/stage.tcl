# ============================================================================
# stage.tcl
# Stage loading, saving and figures
# ============================================================================

proc stage_file {name extension} {
    return [file join $::env(PNR_DIR) $name.$extension]
}

proc load_stage {name} {
    read_db [stage_file $name odb]
}

proc save_stage {name} {
    write_db [stage_file $name odb]
    write_def [stage_file $name def]
    write_verilog [stage_file $name v]
    write_figures $name
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set ::figures [dict create]

proc figure {key value} {
    dict set ::figures $key $value
    puts [format "FIGURE %-28s %s" $key $value]
}

proc write_figures {name} {
    set out [open [stage_file $name figures.tcl] w]
    dict for {key value} $::figures {
        puts $out [list set figure($key) $value]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }]
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { microns $value }]
}

proc track_positions {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set pattern [$grid getGridPatternY 0]
    } else {
        set pattern [$grid getGridPatternX 0]
    }
    lassign $pattern origin count step
    return [list [microns $origin] [microns $step] $count]
}

# Nearest track of a layer to a position across its direction
proc snap_track {layer_name position} {
    lassign [track_positions $layer_name] origin step count
    set index [expr {round(($position - $origin) / $step)}]
    set index [expr {max(0, min($count - 1, $index))}]
    return [expr {$origin + $index * $step}]
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

proc is_physical_only {inst} {
    set class [[$inst getMaster] getType]
    return [expr {[string match "CORE_WELLTAP" $class] || [string match "CORE_SPACER" $class]
                  || [string match "CORE_ANTENNACELL" $class] || [string match "ENDCAP*" $class]
                  || [string match "*DECAP*" [[$inst getMaster] getName]]
                  || [string match "*FILL*" [[$inst getMaster] getName]]}]
}

proc masters_matching {insts pattern {class *}} {
    set found {}
    foreach inst $insts {
        set master [$inst getMaster]
        if {[string match $pattern [$master getName]] && [string match $class [$master getType]]} {
            lappend found $inst
        }
    }
    return $found
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_physical_only $inst]} { lappend cells $inst }
    }
    return $cells
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    return $area
}

proc report_utilization {} {
    lassign [core_box] x0 y0 x1 y1
    set core [expr {($x1 - $x0) * ($y1 - $y0)}]
    set cells [logic_cells]
    set taps [masters_matching [[ord::get_db_block] getInsts] * CORE_WELLTAP]
    set area [cell_area $cells]
    figure cells            [llength $cells]
    figure cell_area_um2    [format %.1f $area]
    figure utilization_pct  [format %.2f [expr {100.0 * ($area + [cell_area $taps]) / $core}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc report_timing_figures {stage} {
    foreach corner $::kit(corners) {
        figure setup_slack_${corner} [format %.4g [worst_slack -max -corner $corner]]
        figure hold_slack_${corner}  [format %.4g [worst_slack -min -corner $corner]]
    }
    figure setup_tns [format %.4g [total_negative_slack -max]]
    report_checks -path_delay max -group_path_count 3 -format end > [stage_file $stage setup.rpt]
    report_checks -path_delay min -group_path_count 3 -format end > [stage_file $stage hold.rpt]
    report_checks -path_delay max -fields {slew cap fanout} > [stage_file $stage worst.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file $stage electrical.rpt]
}

# The specification caps SLVT cells at a share of all cells, so the ones
# with most setup slack go back to LVT until the share is met.
proc limit_fast_cells {} {
    if {$::kit(slvt_pattern) eq ""} { return }
    set cells [logic_cells]
    set fast [masters_matching $cells $::kit(slvt_pattern)]
    set allowed [expr {int(floor($::kit(slvt_max_pct) / 100.0 * [llength $cells]))}]
    set excess [expr {[llength $fast] - $allowed}]
    if {$excess > 0} {
        lassign $::kit(vt_twins) from to
        set ranked {}
        foreach inst $fast {
            set worst 1e30
            foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $worst} { set worst $slack }
            }
            lappend ranked [list $worst $inst]
        }
        set swapped 0
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
            if {$swapped >= $excess} break
            set inst [lindex $entry 1]
            set twin [string map [list $from $to] [[$inst getMaster] getName]]
            if {[replace_cell [$inst getName] $twin]} { incr swapped }
        }
        puts "SLVT cells over the cap: $excess, returned to LVT: $swapped"
    }
    set fast [llength [masters_matching [logic_cells] $::kit(slvt_pattern)]]
    figure slvt_pct [format %.2f [expr {100.0 * $fast / [llength $cells]}]]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Latest register clock arrival and the spread of arrivals, at each corner
proc report_clock_tree_figures {} {
    foreach corner $::kit(corners) {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            with_output_to_variable text { report_clock_latency -clock $clock -corner $corner }
            if {[regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $text all early late spread]} {
                figure insertion_${name}_${corner} $late
                figure spread_${name}_${corner}    $spread
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global-route edges over their adjusted capacity, as the congestion report lists them
proc report_route_figures {congestion} {
    set edges 0
    if {[file exists $congestion]} {
        set in [open $congestion]
        foreach line [split [read $in] \n] {
            if {[string match "violation type:*" $line]} { incr edges }
        }
        close $in
    }
    figure congested_edges $edges
}
