# =============================================================================
# narrowed.mk : ORFS settings of the narrowed lane
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The north edge comes down to the narrowed row of 128.25 um; the macro field
# of 117.6 um still fits. The core keeps the base's margins.
export DIE_AREA              = 0 0 163.080 128.250
export CORE_AREA             = 0.540 1.080 162.540 127.170

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# The netlist is the base's, with its scan flops and its chains, so neither
# the scan swap before the floorplan nor the stitch after placement runs.
export PRE_FLOORPLAN_TCL     =
export PRE_RESIZE_TCL        =

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# With the strip under the banks down from 14.8 to 9.2 um, the first global
# route of this revision ended with 72 gcell edges over by one track (at the
# cache-bank boundary between x 70 and 93 um, and under banks 5 and 6), and
# the stock step stops there (GRT-0116). Detailed routing clears single-track
# overflow; its result is judged by sign-off's DRC. The incremental routes
# after repair take -allow_congestion too (the wrapper that the top uses,
# flow/lib/grt_incremental.tcl). Fifty extra
# iterations took 29 minutes and left 56 edges, so ten are run. The antenna
# repair stops on the parasitics after a congested route (EST-0005); the kit
# has no antenna rules and the base lane's repair finds nothing, so it is
# skipped here, as at the top.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_ANTENNA_REPAIR   = 1
export PRE_GLOBAL_ROUTE_TCL  = $(PARTITION_DIR)/../lib/grt_incremental.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL   = $(PARTITION_DIR)/narrowed_macros.tcl
