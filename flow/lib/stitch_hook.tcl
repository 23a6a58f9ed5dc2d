# =============================================================================
# stitch_hook.tcl : scan chains after global placement
# =============================================================================

source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stitch.tcl]

set excluded [expr {[info exists ::env(SCAN_EXCLUDED)] ? $::env(SCAN_EXCLUDED) : {}}]
stitch_scan_chains $::env(SCAN_DOMAINS) $excluded
