# =============================================================================
# place.mk : placement settings of the kernel partition
# =============================================================================

# At a density of 0.85 the placer packed the FFT and the chirp tables so
# tightly that detailed routing still had 1,209 violations after three passes
# (M2 end-of-line and shorts), although global routing used 30% of M2. The
# cells take about half of the core.
export PLACE_DENSITY         = 0.62

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Stitched by location after global placement, ahead of the design repair.
export SCAN_DOMAINS          = clk {0 1 2 3}
export PRE_RESIZE_TCL        = $(LIBRARY_DIR)/stitch_hook.tcl

include $(LIBRARY_DIR)/backend.mk
