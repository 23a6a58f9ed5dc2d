# =============================================================================
# place.mk : placement settings of the lane partition
# =============================================================================

export PLACE_DENSITY         = 0.60

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Stitched by location after global placement, ahead of the design repair.
export SCAN_DOMAINS          = clk {0 1 2 3}
export PRE_RESIZE_TCL        = $(LIBRARY_DIR)/stitch_hook.tcl

include $(LIBRARY_DIR)/backend.mk
