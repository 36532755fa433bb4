# ============================================================================
# asap7.tcl
# Loches-IRC ECO settings for ASAP7
# ============================================================================

set eco(tie_low)       TIELOx1_ASAP7_75t_L
set eco(tie_high)      TIEHIx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster, by kind. The kit has no two-input multiplexer.
set eco(spare_kinds) {
    inv_0    INVx2_ASAP7_75t_L
    inv_1    INVx2_ASAP7_75t_L
    buf_0    BUFx2_ASAP7_75t_L
    buf_1    BUFx2_ASAP7_75t_L
    nand2    NAND2x1_ASAP7_75t_L
    nor2     NOR2x1_ASAP7_75t_L
    aoi21    AOI21x1_ASAP7_75t_L
    xor2     XOR2x1_ASAP7_75t_L
}
# Spare gates as a share of the block's logic cells
set eco(spare_share)   0.01

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Density that the added cells spread to around the start cells
set eco(place_density) 0.75

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Share of the slew and capacitance limits kept in hand on the patch's nets
set eco(limit_margin_pct) 10

# Rounds of hold cells on extracted wires, as in the release's last stage
set eco(hold_rounds)   4

# Setup repair without its last gasp, which met every path here
set eco(setup_repair_args) {-skip_last_gasp}
