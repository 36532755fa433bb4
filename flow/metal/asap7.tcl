# ============================================================================
# asap7.tcl
# Loches-IRC metal-only ECO plan for ASAP7
# ============================================================================

# ----------------------------------------------------------------------------
# VERSION
# ----------------------------------------------------------------------------

# Read data bits that VERSION sets: minor 2, major 1, two engines
set metal(version_bits) {1 8 17}

# The address flops hold their complement on QN. Release 1.1's ERROR_POWER
# decode gives ~a0 ~a1 (eco_term_4) and ~a4 a5 ~a6 ~a7 (eco_term_10).
set metal(decode) {
    version_upper    nand2 {A {pin eco_term_4/Y} B {pin eco_term_10/Y}} {}
    version_select_a nor2  {A {gate version_upper} B {pin u_regs.ar_addr[2]$_DFFE_PP_/QN}} {}
    version_select_b nor2  {A {pin u_regs.ar_addr[3]$_DFFE_PP_/QN} B {pin u_regs.ar_held$_SDFF_PP0_/QN}} {}
}

# Each bit's select joins the cube input of its read data OR gate, which
# keeps over 300 ps of setup at the slow corner. Each gate is listed with
# the pin of the start that its output takes over.
set metal(cube_pin)         A
set metal(or2_pattern)      OR2x*_ASAP7_75t_*
set metal(inverter_pattern) INVx*_ASAP7_75t_*
set metal(bit_gates) {
    version_bit_@  inv   {A {gate version_term_@}} cube
    version_term_@ aoi21 {A1 {gate version_select_a} A2 {gate version_select_b} B {cut cube}} {}
}

# Spares whose open output the release's wiring shuts in
set metal(shut_spares) {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The fix routes on M2 to M5, so that M6 and M7, which carry the
# pass-through and the upper straps, and the supply layers keep their shapes.
set metal(route_layers) {M2 M5}
