# =============================================================================
# backend.mk : clock tree, routing and finishing of a partition
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The stock repair after the tree reads the budgets of an ideal clock; the
# hook reads the constraints again with the tree built, then repairs. The
# macros keep the tree builder's own branch, balanced against the registers:
# hung on register leaves they came 40 to 200 ps late and quadrupled the
# hold misses.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(LIBRARY_DIR)/post_cts.tcl
export GRD_FLOW_SDC          = $(PARTITION_DIR)/flow.sdc

# -----------------------------------------------------------------------------
# Repair margins (ps)
# -----------------------------------------------------------------------------
# Extracted slews came out up to 4% over the limit that repair had met on
# estimates, so repair keeps a fifth of margin.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN     = 15
export SETUP_SLACK_MARGIN    = 0
export TNS_END_PERCENT       = 100
