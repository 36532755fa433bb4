# ============================================================================
# pair_odb.tcl
# Loches-IRC pair database for sign-off, from its DEF
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
array set kit {}
source [file join $flow_dir irc $::env(KIT).tcl]

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
    read_lef $lef
}
read_lef [file join $::env(BLOCK_VIEWS) loches_irc.lef]
read_def $::env(PAIR_DEF)

write_db $::env(PAIR_ODB)
