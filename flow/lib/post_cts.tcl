# =============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# =============================================================================

# The SDC's at_mean_arrival gives the ports' reference only once the tree
# exists, so the constraints are read again and the stock repair is skipped.
# SDC_FILE is gone by this stage; GRD_FLOW_SDC carries the path.
set ::clock_tree_built 1
read_sdc $::env(GRD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree figures
report_clock_skew
report_clock_min_period

repair_timing_helper

set result [catch { detailed_placement } message]
if {$result != 0} {
  error "detailed placement after the tree's repair failed: $message"
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
