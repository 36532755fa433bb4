# ============================================================================
# setup.tcl
# Loches-IRC metal-only ECO settings and plan
# ============================================================================

source [file join [file dirname [info script]] .. eco setup.tcl]

array set metal {}
source [file join [file dirname [info script]] $::env(KIT).tcl]

# ----------------------------------------------------------------------------
# Net lists between stages
# ----------------------------------------------------------------------------

proc write_names {path names} {
    set out [open $path w]
    foreach name $names {
        puts $out $name
    }
    close $out
}

proc read_names {path} {
    set in [open $path]
    set names [lsearch -all -inline -not [split [read $in] \n] ""]
    close $in
    return $names
}
