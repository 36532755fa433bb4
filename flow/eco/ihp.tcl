# ============================================================================
# ihp.tcl
# Loches-IRC ECO settings for IHP SG13G2
# ============================================================================

set eco(tie_low)       sg13g2_tielo
set eco(tie_high)      sg13g2_tiehi

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster, by kind
set eco(spare_kinds) {
    inv_0    sg13g2_inv_2
    inv_1    sg13g2_inv_2
    buf_0    sg13g2_buf_2
    buf_1    sg13g2_buf_2
    nand2    sg13g2_nand2_1
    nor2     sg13g2_nor2_1
    a21oi    sg13g2_a21oi_1
    mux2     sg13g2_mux2_1
    xor2     sg13g2_xor2_1
}
# Spare gates as a share of the block's logic cells
set eco(spare_share)   0.01

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Density that the added cells spread to around the start cells
set eco(place_density) 0.90

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Share of the slew and capacitance limits kept in hand on the patch's nets
set eco(limit_margin_pct) 10

# Rounds of hold cells on extracted wires, as in the release's last stage
set eco(hold_rounds)   4

# The error power pipeline is held to the slicer's box widened by 150 um on
# every side, about 370,000 um2, whose freed sites take its 50,000 um2 of
# cells with room to spare.
set eco(anchor_cones)   {u_error_power.*}
set eco(anchor_sources) {u_slicer.*}
set eco(anchor_margin)  150.0

# The core reset gates the ready and valid outputs, whose pair budgets
# leave about 0.27 ns less than the block's. Its nets hand the patch's loads
# to a buffer of their own, and setup repair leaves them alone: repair had
# put two inverters behind the synchronizer, ahead of the release's loads,
# and the pair's budgets then missed by up to 0.19 ns.
set eco(split_drivers) {u_core_reset.*}

# The split buffer is the smallest with two drive steps, and repair leaves
# it at that size. Sized up to sg13g2_buf_8 by repair, it took 0.05 ns from
# the synchronizer's clock-to-output and the ready outputs' pair budgets.
set eco(split_buffer)  sg13g2_buf_2

# Setup repair ends with its last gasp, which sizes the patch's deep
# squaring paths once more after buffering
set eco(setup_repair_args) {}
