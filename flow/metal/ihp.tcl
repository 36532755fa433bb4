# ============================================================================
# ihp.tcl
# Loches-IRC metal-only ECO plan for IHP SG13G2
# ============================================================================

# ----------------------------------------------------------------------------
# VERSION
# ----------------------------------------------------------------------------

# Read data bits that VERSION sets: minor 2, major 1, one engine
set metal(version_bits) {1 8 16}

# Release 1.1's ERROR_POWER decode gives a3 ~a4 a5 ~a6 (eco_term_13) and
# ~a7 with ar_held (eco_term_11).
set metal(decode) {
    version_low    nor2  {A {pin u_regs.ar_addr[0]$_DFFE_PP_/Q} B {pin u_regs.ar_addr[1]$_DFFE_PP_/Q}} {}
    version_lower  nand2 {A {gate version_low} B {pin u_regs.ar_addr[2]$_DFFE_PP_/Q}} {}
    version_upper  nand2 {A {pin eco_term_13/X} B {pin eco_term_11/X}} {}
    version_select nor2  {A {gate version_lower} B {gate version_upper}} {}
    version_enable mux2  {A0 {cut hold_enable} A1 {gate version_select} S {gate version_select}} hold_enable
}

# The cube input of each read data OR gate carries the core reset's path
# through the read multiplexer, with 0.35 to 0.40 ns of setup at the slow
# corner, which two spare gates and their wire take (-0.39 ns on bit 16),
# and its other input the ERROR_POWER term's, with 0.65 to 0.73 ns. The
# select therefore joins both inputs of the hold term of the cube's last
# gate (the enable and the register's own output), which keep over 8 ns: a
# hold term that is 1 loads 1. A spare mux2 whose select and A1 input share
# one net is an OR of that net and A0. The enable term, ~ar_held or the
# select, is one for every bit.
set metal(cube_pin)         A
set metal(or2_pattern)      sg13g2_or2_*
set metal(inverter_pattern) sg13g2_inv_*
set metal(bit_gates) {
    version_hold_@ mux2 {A0 {cut hold_q} A1 {gate version_select} S {gate version_select}} hold_q
}

# Spares whose open output the release's wiring shuts in: every Metal2 track
# over the pin carries another net's wire, so the router finds no access
# point (DRT-0073) while that wiring is held.
set metal(shut_spares) {
    spare_M_23_inv_1
    spare_M_24_mux2
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The fix routes its own nets on Metal2 to Metal4, below the pass-through
# on Metal5. The release nets that it rewires are routed again whole, so
# they leave their Metal5 wires.
set metal(route_layers) {Metal2 Metal4}
