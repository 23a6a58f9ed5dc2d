# =============================================================================
# narrowed.mk : ORFS settings of the narrowed kernel
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The north edge comes down to the narrowed row of 128.25 um; the corner-turn
# buffers stay at its north edge. The core keeps the base's margins.
export DIE_AREA              = 0 0 88.992 128.250
export CORE_AREA             = 0.540 1.080 88.452 127.170

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# The netlist is the base's, with its scan flops and its chains, so neither
# the scan swap before the floorplan nor the stitch after placement runs.
export PRE_FLOORPLAN_TCL     =
export PRE_RESIZE_TCL        =
