# ============================================================================
# config.mk : ORFS configuration of the gyantse_grd top level
# ============================================================================

GRD_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GRD_FLOW_DIR   := $(GRD_ROOT)/flow/gyantse_grd
GRD_VIEWS_ROOT ?= $(GRD_ROOT)/build
GRD_LANE_VIEWS ?= $(GRD_VIEWS_ROOT)/grd_lane/views
GRD_KERNEL_VIEWS ?= $(GRD_VIEWS_ROOT)/grd_kernel/views
GRD_FLOW_SDC   ?= $(GRD_ROOT)/build/gyantse_grd/flow_func.sdc
export GRD_FLOW_SDC

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME        = gyantse_grd
export DESIGN_NICKNAME    = gyantse_grd
export PLATFORM           = asap7

# Partitions come in as Liberty cells, so their RTL stays out of the list.
export VERILOG_FILES      = $(GRD_ROOT)/rtl/grd_pkg.v \
                            $(GRD_ROOT)/rtl/gyantse_grd.v \
                            $(sort $(wildcard $(GRD_ROOT)/rtl/grd_top_*.v)) \
                            $(GRD_ROOT)/rtl/grd_fifo_ram.v \
                            $(GRD_ROOT)/rtl/grd_reset_sync.v \
                            $(GRD_ROOT)/rtl/grd_sync.v \
                            $(GRD_ROOT)/rtl/grd_clock_gate.v
export SYNTH_HDL_FRONTEND = slang

# The stock adder map builds counters as half-adder ripple chains (300 ps
# over at 943 ps); ABC's delay script maps the adders itself.
export ADDER_MAP_FILE     :=
export ABC_AREA           = 1
export SDC_FILE           = $(GRD_FLOW_SDC)

# The stock period scan stops at "-period $core_period"
export ABC_CLOCK_PERIOD_IN_PS ?= $(or $(shell sed -nE 's/^set\s+core_period\s+([0-9.]+).*/\1/p' $(GRD_ROOT)/constraints/gyantse_grd_func.sdc 2>/dev/null),943)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT       = RVT LVT
export CORNER             = WC

GRD_FIFO_LEF              = $(PLATFORM_HOME)/asap7/lef/fakeregfile_64x64.lef
GRD_FIFO_LIB              = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS    = $(GRD_FIFO_LEF) \
                            $(GRD_LANE_VIEWS)/grd_lane.lef \
                            $(GRD_KERNEL_VIEWS)/grd_kernel.lef
export ADDITIONAL_LIBS    = $(GRD_FIFO_LIB) \
                            $(GRD_LANE_VIEWS)/grd_lane_WC.lib \
                            $(GRD_KERNEL_VIEWS)/grd_kernel_WC.lib

# The FIFO macro ships a typical view only; both corners read it.
# The partitions' layouts join the top's GDS; the SRAMs have none.
export ADDITIONAL_GDS     = $(GRD_PARTITION_GDS)
export GDS_ALLOW_EMPTY    = fake.*

export LAYER_PARASITICS_FILE = $(GRD_FLOW_DIR)/parasitics.tcl

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(GRD_FIFO_LIB) \
                            $(GRD_LANE_VIEWS)/grd_lane_BC.lib \
                            $(GRD_KERNEL_VIEWS)/grd_kernel_BC.lib

# ----------------------------------------------------------------------------
# Floorplan, pins and power
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL  = $(GRD_FLOW_DIR)/die.tcl
export FOOTPRINT_TCL      = $(GRD_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(GRD_FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(GRD_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(GRD_FLOW_DIR)/blockages.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export FASTROUTE_TCL      = $(GRD_FLOW_DIR)/fastroute.tcl

# The first global route of the routed partitions' views kept overflowing at
# the pin edges beside the east channel (x 240 to 300 um, y 120 to 180 um,
# gcells with no horizontal capacity over the kernel's and u_lane1's edges)
# through two rounds of 30 iterations. The route goes on with its overflow,
# and detailed routing settles those edges.
export ALLOW_CONGESTION   = 1
export GLOBAL_ROUTE_ARGS  = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The repair at global route runs: with the overflow down to a few edges its
# incremental routes end, given -allow_congestion (global_route.tcl); the
# second pass had skipped it, and left 245 slew misses on drain nets whose
# routes came out longer than the placement's estimate. The own hold cells
# follow it (grt_hold.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(GRD_FLOW_DIR)/grt_hold.tcl
export PRE_GLOBAL_ROUTE_TCL = $(GRD_FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(GRD_FLOW_DIR)/detail_route.tcl
# The kit has no antenna rules, and the antenna step's reroute after the
# overflowing route left no routes for the parasitics (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.55
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT    = 100
export POST_GLOBAL_PLACE_TCL = $(GRD_FLOW_DIR)/slice.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's own chains; the partitions stitch theirs. Synchronizer first
# stages keep their tied scan input.
export SCAN_DOMAINS       = clk {20 21 22} pclk {23}
export SCAN_EXCLUDED      = *_sync.stage1*
export PRE_RESIZE_TCL     = $(GRD_ROOT)/flow/lib/stitch_hook.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(GRD_FLOW_DIR)/gate_clones.tcl
export POST_CTS_TCL       = $(GRD_FLOW_DIR)/clock.tcl
# Leaves of at most 30 um and buffers every 40 um: with the stock clusters a
# leaf along the east strip took 187 ps at the fast corner, and hold misses
# after the tree fell from -141 to -112 ps (TNS -47.7 to -35.1 ns).
# The tree's buffers are LVT and strong: with RVT, 745 ps of insertion at the
# top registers put about 40 ps of derate into every port budget.
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets \
                            -distance_between_buffers 40 -sink_clustering_max_diameter 30 \
                            -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                            -root_buf BUFx16f_ASAP7_75t_L
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
# The second pass ended with 245 pins over the 320 ps slew limit, on drain
# nets of up to 250 um whose routes came out longer than the placement's
# estimate. The repair keeps 20% of the slew and capacitance limits free.
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
export SETUP_SLACK_MARGIN = 0
