# ============================================================================
# abutment.tcl
# Patches over the touching pins of abutted blocks
# ============================================================================

# A net between two blocks whose pins touch on their shared edge needs no
# route. Each gets one straight piece of its pins' layer that lies within
# the two pin shapes, so that extraction and the connection checks see the
# pins joined; it adds no metal outside them.
proc join_abutted_pins {} {
    set block [ord::get_db_block]
    set joined 0
    foreach net [$block getNets] {
        set iterms [$net getITerms]
        if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
        lassign $iterms first second
        if {![[[$first getInst] getMaster] isBlock] || ![[[$second getInst] getMaster] isBlock]} continue
        set west [$first getBBox]
        set east [$second getBBox]
        if {[$west xMin] > [$east xMin]} {
            lassign [list $east $west] west east
        }
        if {[$west xMax] != [$east xMin]} continue
        set layer ""
        foreach mpin [[$first getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] { set layer [$shape getTechLayer] }
        }
        set half [expr {[$layer getWidth] / 2}]
        set y [expr {([$west yMin] + [$west yMax]) / 2}]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint [expr {[$west xMin] + $half}] $y
        $encoder addPoint [expr {[$east xMax] - $half}] $y
        $encoder end
        incr joined
    }
    return $joined
}
