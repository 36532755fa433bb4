# ============================================================================
# setup.tcl
# Loches-IRC pair libraries, block views and settings
# ============================================================================

source [file join [file dirname [info script]] .. irc setup.tcl]
source [file join $flow_dir pair $::env(KIT).tcl]

# ----------------------------------------------------------------------------
# Block views
# ----------------------------------------------------------------------------

set block_views $::env(BLOCK_VIEWS)
read_lef [file join $block_views loches_irc.lef]
foreach corner $kit(corners) {
    read_liberty -corner $corner [file join $block_views loches_irc_$corner.lib]
}

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------

# Edge, layer and centre of a block pin, from its shapes on the instance
proc block_pin {iterm} {
    set box [$iterm getBBox]
    set outline [[$iterm getInst] getBBox]
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    if {[$box xMin] == [$outline xMin]} {
        set edge west
    } elseif {[$box xMax] == [$outline xMax]} {
        set edge east
    } elseif {[$box yMin] == [$outline yMin]} {
        set edge south
    } else {
        set edge north
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [list $edge $layer $x $y]
}

proc block_iterms {net} {
    return [lmap iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else { continue }
    }]
}
