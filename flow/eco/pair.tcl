# ============================================================================
# pair.tcl
# Loches-IRC pair database on the ECO's block views
# ============================================================================

source [file join [file dirname [info script]] .. pair setup.tcl]

# ----------------------------------------------------------------------------
# Release 1.0's routed pair
# ----------------------------------------------------------------------------

# The ring's cells, wires and pins come from the released DEF alone, and the
# blocks take the ECO's abstract read by setup.
read_def $::env(PAIR_START_DEF)

set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr blocks }
}
figure block_instances $blocks

# The release wrote its database in a session with the constraints and the
# kit's wire resistance loaded, which the database keeps.
load_constraints 1

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# As in the release, the database and DEF are written before extraction.
write_db      [stage_file 8_eco odb]
write_db      [stage_file final odb]
write_def     [stage_file final def]
write_verilog [stage_file final v]

extract_parasitics -for_timing -ext_model_file $kit(rcx_rules)
write_spef [stage_file final spef]
write_figures 8_eco
