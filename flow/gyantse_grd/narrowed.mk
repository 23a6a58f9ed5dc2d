# ============================================================================
# narrowed.mk : ORFS configuration of the narrowed top level
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The netlist is the base's after stitching, so its chains are kept and the
# stitch after global placement does not run. The die comes from
# GRD_REVISION (die.tcl).
export PRE_RESIZE_TCL     =
