# =============================================================================
# place.mk : placement settings of the kernel partition
# =============================================================================

# The synthesized kernel fills about three quarters of the free core area,
# so the placer needs a density above that.
export PLACE_DENSITY         = 0.85

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Stitched by location after global placement, ahead of the design repair.
export SCAN_DOMAINS          = clk {0 1 2 3}
export PRE_RESIZE_TCL        = $(LIBRARY_DIR)/stitch_hook.tcl

include $(LIBRARY_DIR)/backend.mk
