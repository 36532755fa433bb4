# ============================================================================
# leaves.tcl
# Clock tree leaves for added registers
# ============================================================================

proc is_buffer_master {name} {
    if {![info exists ::buffer_masters($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set ::buffer_masters($name) [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    return $::buffer_masters($name)
}

# Least default_max_fanout of the libraries, or "" where they set none
proc liberty_fanout_limit {files} {
    set limit ""
    foreach file $files {
        set in [open $file rb]
        if {[string match *.gz $file]} { zlib push gunzip $in }
        set head [read $in 65536]
        close $in
        if {[regexp {default_max_fanout\s*:\s*([0-9.]+)} $head -> value]} {
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    return [expr {$limit eq "" ? "" : int($limit)}]
}

proc net_sinks {net} {
    return [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]]
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "buffer [$inst getName] has no input"
}

# A leaf whose path up to the clock port holds buffers alone is ungated.
proc ungated {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return [expr {$driver eq $port}] }
        if {$kind ne "cell" || ![is_buffer_master [[$driver getMaster] getName]]} { return 0 }
        set net [[buffer_input $driver] getNet]
    }
    return 0
}

# Ungated leaves of a clock port: nets into register clock pins, driven by
# a buffer, each as {net driver x y} with x and y the mean of its sinks
proc clock_leaves {port} {
    set leaves {}
    set seen [dict create]
    foreach inst [chain_flops] {
        set net [[clock_iterm $inst] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lassign [net_driver $net] kind driver
        if {$kind ne "cell" || ![is_buffer_master [[$driver getMaster] getName]]} continue
        if {![ungated [[buffer_input $driver] getNet] $port]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [cell_centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        lappend leaves [list $net $driver [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    if {![llength $leaves]} { error "clock $port has no ungated leaf" }
    return $leaves
}

# The register's clock pin joins the nearest leaf with room under the
# fanout limit. Where the nearest leaf is full, a buffer of the same cell on
# the same parent net starts a leaf beside the register, if the parent has
# room; else the next leaf is tried. Returns the added buffer or "".
proc clock_register {leaves_name iterm limit} {
    upvar 1 $leaves_name leaves
    lassign [cell_centre [$iterm getInst]] x y
    set ranked [lsort -real -index 0 [lmap leaf $leaves { list [expr {hypot([lindex $leaf 2] - $x, [lindex $leaf 3] - $y)}] $leaf }]]
    foreach entry $ranked {
        lassign [lindex $entry 1] net driver
        if {$limit eq "" || [net_sinks $net] < $limit} {
            attach $iterm $net
            return ""
        }
        set parent [[buffer_input $driver] getNet]
        if {[net_sinks $parent] >= $limit} continue
        set index [llength [dict keys $::eco_added eco_clkbuf_*]]
        set buffer [add_cell [[$driver getMaster] getName] eco_clkbuf_$index]
        set leaf [add_net eco_clknet_$index]
        $leaf setSigType CLOCK
        lassign [[$iterm getInst] getLocation] cell_x cell_y
        $buffer setLocation $cell_x $cell_y
        $buffer setPlacementStatus PLACED
        attach [buffer_input $buffer] $parent
        attach [signal_output $buffer] $leaf
        attach $iterm $leaf
        lappend leaves [list $leaf $buffer $x $y]
        return $buffer
    }
    error "no clock leaf with room for [[$iterm getInst] getName]"
}
