# ============================================================================
# units.tcl
# Loches-IRC units by hierarchical instance name
# ============================================================================

# Synthesis keeps hierarchical names on registers and clock gates only, so
# each rule names instances of the top and of the QR array, and the logic
# between registers joins the unit of most of its loads. First match wins.
# engine* makes one group of each engine of the QR array, which the
# floorplan gives a side of band M.
set unit_rules {
    S1       {u_deskew u_regressor}
    S2       {u_combiner u_slicer u_error_power}
    S3       {u_weight_solver}
    M.pass   {u_passthrough}
    engine*  {u_qr_array.u_vector u_qr_array.rotator*}
    M.centre {u_qr_array}
    N        {u_regs u_core_ctrl u_out_fifo u_core_reset u_reg_reset}
}
