# =============================================================================
# pre_cts.tcl : macro clock pins off the net before the tree
# =============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

detach_macro_clocks {fakeram* fakeregfile*}
