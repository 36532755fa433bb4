# ============================================================================
# asap7.tcl
# Loches-IRC pair layout settings for ASAP7
# ============================================================================

# ----------------------------------------------------------------------------
# Ring
# ----------------------------------------------------------------------------

# The ring holds the port buffers and the top's straps. Its widths keep the
# blocks' pins on the pair's tracks: twelve steps of the block's 0.432 um
# width grid west and east, 84 M6 tracks north and south.
set kit(ring_width)      {5.184 5.376}
set kit(core_margin)     {0.432 0.540}
set kit(block_halo)      {0.432 0.540}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The pair's share of the drop, and the aim under it
set kit(ir_share_pct)    1.0
set kit(ir_aim_pct)      0.7
set kit(pair_supply_layer) M9
# M9 runs over both blocks onto their M8 straps. The ring's rows reach it
# through the block's own stack of strap layers.
set kit(pair_strap_widths) {M5 0.120 M6 0.288 M7 0.544 M8 0.800 M9 1.600}
set kit(pair_strap_pitch)  {M5 5.400 M7 10.800 M9 10.800}
