# ============================================================================
# top.mk : make rules for the gyantse_grd top-level flow
# ============================================================================

GRD_TOP_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GRD_TOP_FLOW         := $(GRD_TOP_ROOT)/flow/gyantse_grd
GRD_TOP_WORK         ?= $(GRD_TOP_ROOT)/build/gyantse_grd
GRD_TOP_REVISION     ?= $(or $(REVISION),base)
GRD_TOP_VARIANT      ?= $(GRD_TOP_REVISION)
GRD_TOP_CORES        ?= 8
GRD_TOP_DERIVED      := $(filter-out base,$(GRD_TOP_REVISION))
GRD_TOP_LANE_VIEWS   ?= $(GRD_TOP_ROOT)/build/grd_lane/views$(addprefix _,$(GRD_TOP_DERIVED))
GRD_TOP_KERNEL_VIEWS ?= $(GRD_TOP_ROOT)/build/grd_kernel/views$(addprefix _,$(GRD_TOP_DERIVED))
GRD_TOP_SDC          ?= $(GRD_TOP_ROOT)/constraints/gyantse_grd_func.sdc
GRD_TOP_PARTITION_GDS ?= $(GRD_TOP_ROOT)/build/grd_lane/results/asap7/grd_lane/$(GRD_TOP_REVISION)/6_final.gds \
                        $(GRD_TOP_ROOT)/build/grd_kernel/results/asap7/grd_kernel/$(GRD_TOP_REVISION)/6_final.gds
GRD_TOP_CONFIG       := $(GRD_TOP_FLOW)/$(or $(GRD_TOP_DERIVED),config).mk

# A derived revision starts from the base's placement
GRD_TOP_BASE_RESULTS ?= $(GRD_TOP_WORK)/results/asap7/gyantse_grd/base

GRD_TOP_STAGES       := $(GRD_TOP_WORK)/stages/$(GRD_TOP_VARIANT)
GRD_TOP_RESULTS      := $(GRD_TOP_WORK)/results/asap7/gyantse_grd/$(GRD_TOP_VARIANT)
GRD_TOP_REPORTS      := $(GRD_TOP_WORK)/reports/asap7/gyantse_grd/$(GRD_TOP_VARIANT)
GRD_TOP_FLOW_SDC     := $(GRD_TOP_STAGES)/flow_func.sdc

# The platform resets DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
GRD_TOP_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# ORFS call
# ----------------------------------------------------------------------------
# A clean environment keeps the variables of other blocks' flows, exported
# by the including Makefile or given on its command line, out of this one.
GRD_TOP_ORFS = env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GRD_TOP_CONFIG) \
  WORK_HOME=$(GRD_TOP_WORK) \
  FLOW_VARIANT=$(GRD_TOP_VARIANT) \
  GRD_REVISION=$(GRD_TOP_REVISION) \
  NUM_CORES=$(GRD_TOP_CORES) \
  GRD_ROOT=$(GRD_TOP_ROOT) \
  GRD_LANE_VIEWS=$(GRD_TOP_LANE_VIEWS) \
  GRD_KERNEL_VIEWS=$(GRD_TOP_KERNEL_VIEWS) \
  GRD_FLOW_SDC=$(GRD_TOP_FLOW_SDC) \
  'GRD_PARTITION_GDS=$(GRD_TOP_PARTITION_GDS)' \
  'DONT_USE_CELLS=$(GRD_TOP_DONT_USE)'

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
GRD_TOP_RTL          = $(GRD_TOP_ROOT)/rtl/grd_pkg.v \
                       $(GRD_TOP_ROOT)/rtl/gyantse_grd.v \
                       $(sort $(wildcard $(GRD_TOP_ROOT)/rtl/grd_top_*.v)) \
                       $(GRD_TOP_ROOT)/rtl/grd_fifo_ram.v \
                       $(GRD_TOP_ROOT)/rtl/grd_reset_sync.v \
                       $(GRD_TOP_ROOT)/rtl/grd_sync.v \
                       $(GRD_TOP_ROOT)/rtl/grd_clock_gate.v
GRD_TOP_VIEWS        = $(GRD_TOP_LANE_VIEWS)/grd_lane.lef \
                       $(GRD_TOP_LANE_VIEWS)/grd_lane_WC.lib \
                       $(GRD_TOP_LANE_VIEWS)/grd_lane_BC.lib \
                       $(GRD_TOP_KERNEL_VIEWS)/grd_kernel.lef \
                       $(GRD_TOP_KERNEL_VIEWS)/grd_kernel_WC.lib \
                       $(GRD_TOP_KERNEL_VIEWS)/grd_kernel_BC.lib
GRD_TOP_SETUP        = $(GRD_TOP_FLOW)/config.mk $(GRD_TOP_FLOW)/top.mk \
                       $(if $(GRD_TOP_DERIVED),$(GRD_TOP_CONFIG))
GRD_TOP_BASE_NETLIST = $(GRD_TOP_BASE_RESULTS)/3_3_place_gp.odb \
                       $(addprefix $(GRD_TOP_ROOT)/flow/lib/,base_netlist.tcl stitch_hook.tcl stitch.tcl scan.tcl)

GRD_TOP_SYNTH_INPUTS = $(GRD_TOP_SETUP) $(if $(GRD_TOP_DERIVED),$(GRD_TOP_BASE_NETLIST),$(GRD_TOP_RTL)) \
                       $(GRD_TOP_SDC) $(GRD_TOP_VIEWS)
GRD_TOP_FLOOR_INPUTS = $(GRD_TOP_STAGES)/synth.hash \
                       $(addprefix $(GRD_TOP_FLOW)/,geometry.tcl die.tcl pins.tcl straps.tcl floorplan.tcl pdn.tcl blockages.tcl fastroute.tcl) \
                       $(GRD_TOP_ROOT)/flow/lib/scan.tcl
GRD_TOP_PLACE_INPUTS = $(GRD_TOP_STAGES)/floorplan.hash $(GRD_TOP_FLOW)/slice.tcl \
                       $(addprefix $(GRD_TOP_ROOT)/flow/lib/,stitch_hook.tcl stitch.tcl scan.tcl)
GRD_TOP_CTS_INPUTS   = $(GRD_TOP_STAGES)/place.hash \
                       $(addprefix $(GRD_TOP_FLOW)/,gate_clones.tcl clock.tcl skew.tcl vis_leaf.tcl port_hold.tcl parasitics.tcl)
GRD_TOP_GRT_INPUTS   = $(GRD_TOP_STAGES)/cts.hash \
                       $(addprefix $(GRD_TOP_FLOW)/,global_route.tcl grt_hold.tcl grt_guard.tcl port_hold.tcl geometry.tcl) \
                       $(GRD_TOP_ROOT)/flow/lib/grt_incremental.tcl
GRD_TOP_ROUTE_INPUTS = $(GRD_TOP_STAGES)/grt.hash \
                       $(GRD_TOP_FLOW)/detail_route.tcl
GRD_TOP_SIGNOFF      = $(GRD_TOP_ROOT)/signoff/gyantse_grd$(addprefix _,$(GRD_TOP_DERIVED)).toml
GRD_TOP_FINAL_INPUTS = $(GRD_TOP_STAGES)/eco.hash $(GRD_TOP_PARTITION_GDS)
GRD_TOP_REPORT_INPUTS = $(GRD_TOP_STAGES)/place.hash \
                       $(GRD_TOP_FLOW)/report.tcl $(GRD_TOP_ROOT)/flow/lib/render_png.py

# Settings that do not live in a file but change the result
# (the ECO's own settings are keyed by the ECO stage alone, in eco.mk)
GRD_TOP_KEY          = $(GRD_TOP_VARIANT) $(GRD_TOP_LANE_VIEWS) $(GRD_TOP_KERNEL_VIEWS) $(GRD_TOP_SDC)

# A variable of the top's ORFS configuration, read by the recipe's shell
GRD_TOP_VALUE        = $$($(GRD_TOP_ORFS) print-$(1) | sed -n 's/^$(1): //p')

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's .hash file is rewritten only when the hash of its inputs
# changes, so make reruns the stage on a content change and never on a
# touched file. Each hash folds in the previous stage's, and a stage's own
# settings (the third argument) where they live in no input file.
define grd_top_hash
	@mkdir -p $(@D)
	@for file in $(2); do \
	  test -f $$file || { echo "gyantse_grd: $(1): missing input $$file" >&2; exit 1; }; \
	done
	@hash=$$( { echo '$(GRD_TOP_KEY)$(if $(3), $(3))'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then \
	  echo "$$hash" > $@; \
	  echo "gyantse_grd: $(1) inputs changed"; \
	fi
endef

.PHONY: grd-top-force
grd-top-force:

$(GRD_TOP_STAGES)/synth.hash: grd-top-force
	$(call grd_top_hash,synth,$(GRD_TOP_SYNTH_INPUTS))

$(GRD_TOP_STAGES)/floorplan.hash: grd-top-force | $(GRD_TOP_STAGES)/synth.done
	$(call grd_top_hash,floorplan,$(GRD_TOP_FLOOR_INPUTS))

$(GRD_TOP_STAGES)/place.hash: grd-top-force | $(GRD_TOP_STAGES)/floorplan.done
	$(call grd_top_hash,place,$(GRD_TOP_PLACE_INPUTS))

$(GRD_TOP_STAGES)/report.hash: grd-top-force | $(GRD_TOP_STAGES)/place.done
	$(call grd_top_hash,report,$(GRD_TOP_REPORT_INPUTS))

$(GRD_TOP_STAGES)/cts.hash: grd-top-force | $(GRD_TOP_STAGES)/place.done
	$(call grd_top_hash,cts,$(GRD_TOP_CTS_INPUTS))

$(GRD_TOP_STAGES)/grt.hash: grd-top-force | $(GRD_TOP_STAGES)/cts.done
	$(call grd_top_hash,grt,$(GRD_TOP_GRT_INPUTS))

$(GRD_TOP_STAGES)/route.hash: grd-top-force | $(GRD_TOP_STAGES)/grt.done
	$(call grd_top_hash,route,$(GRD_TOP_ROUTE_INPUTS))

$(GRD_TOP_STAGES)/final.hash: grd-top-force | $(GRD_TOP_STAGES)/eco.done
	$(call grd_top_hash,final,$(GRD_TOP_FINAL_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The flow reads the committed SDC, which holds the derates.
ifeq ($(GRD_TOP_DERIVED),)
$(GRD_TOP_STAGES)/synth.done: $(GRD_TOP_STAGES)/synth.hash
	printf 'source %s\n' $(GRD_TOP_SDC) > $(GRD_TOP_FLOW_SDC)
	$(GRD_TOP_ORFS) clean_synth
	$(GRD_TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-synth-report
	touch $@
else
# A derived revision has no synthesis and no scan insertion of its own. Its
# netlist is the base's after stitching and before the placement repair: the
# base's stitch hook on the base's global placement, with the chain order
# checked against the base's placed database.
$(GRD_TOP_STAGES)/synth.done: $(GRD_TOP_STAGES)/synth.hash
	printf 'source %s\n' $(GRD_TOP_SDC) > $(GRD_TOP_FLOW_SDC)
	$(GRD_TOP_ORFS) clean_synth
	$(GRD_TOP_ORFS) run RUN_SCRIPT=$(GRD_TOP_ROOT)/flow/lib/base_netlist.tcl RUN_LOG_NAME_STEM=1_0_base_netlist \
	  BASE_GLOBAL_PLACE_ODB=$(GRD_TOP_BASE_RESULTS)/3_3_place_gp.odb \
	  BASE_PLACE_ODB=$(GRD_TOP_BASE_RESULTS)/3_place.odb \
	  BASE_NETLIST=$(GRD_TOP_RESULTS)/1_0_base_stitched.v
	cp $(GRD_TOP_RESULTS)/1_0_base_stitched.v $(GRD_TOP_RESULTS)/1_2_yosys.v
	cp $(GRD_TOP_FLOW_SDC) $(GRD_TOP_RESULTS)/1_2_yosys.sdc
	$(GRD_TOP_ORFS) do-1_synth
	touch $@
endif

$(GRD_TOP_STAGES)/floorplan.done: $(GRD_TOP_STAGES)/synth.done $(GRD_TOP_STAGES)/floorplan.hash
	$(GRD_TOP_ORFS) do-floorplan
	touch $@

$(GRD_TOP_STAGES)/place.done: $(GRD_TOP_STAGES)/floorplan.done $(GRD_TOP_STAGES)/place.hash
	$(GRD_TOP_ORFS) do-place
	touch $@

$(GRD_TOP_STAGES)/report.done: $(GRD_TOP_STAGES)/place.done $(GRD_TOP_STAGES)/report.hash
	$(GRD_TOP_ORFS) run RUN_SCRIPT=$(GRD_TOP_FLOW)/report.tcl RUN_LOG_NAME_STEM=3_grd_report
	python3 $(GRD_TOP_ROOT)/flow/lib/render_png.py $(GRD_TOP_REPORTS)/grd_layout.txt $(GRD_TOP_REPORTS)/grd_place.png
	touch $@

$(GRD_TOP_STAGES)/cts.done: $(GRD_TOP_STAGES)/report.done $(GRD_TOP_STAGES)/cts.hash
	$(GRD_TOP_ORFS) do-cts
	touch $@

$(GRD_TOP_STAGES)/grt.done: $(GRD_TOP_STAGES)/cts.done $(GRD_TOP_STAGES)/grt.hash
	$(GRD_TOP_ORFS) do-5_1_grt
	touch $@

$(GRD_TOP_STAGES)/route.done: $(GRD_TOP_STAGES)/grt.done $(GRD_TOP_STAGES)/route.hash
	$(GRD_TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO on the routed top: its rules and settings are in eco.mk, which
# only the ECO stage's hash reads, so that a change there reruns the ECO and
# the final stage alone.
include $(GRD_TOP_FLOW)/eco.mk

$(GRD_TOP_STAGES)/final.done: $(GRD_TOP_STAGES)/eco.done $(GRD_TOP_STAGES)/final.hash
	$(GRD_TOP_ORFS) do-finish
	$(GRD_TOP_ORFS) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth-gyantse_grd floorplan-gyantse_grd place-gyantse_grd cts-gyantse_grd grt-gyantse_grd
.PHONY: route-gyantse_grd eco-gyantse_grd final-gyantse_grd clean-gyantse_grd
synth-gyantse_grd: $(GRD_TOP_STAGES)/synth.done
floorplan-gyantse_grd: $(GRD_TOP_STAGES)/floorplan.done
place-gyantse_grd: $(GRD_TOP_STAGES)/report.done
cts-gyantse_grd: $(GRD_TOP_STAGES)/cts.done
grt-gyantse_grd: $(GRD_TOP_STAGES)/grt.done
route-gyantse_grd: $(GRD_TOP_STAGES)/route.done
eco-gyantse_grd: $(GRD_TOP_STAGES)/eco.done
final-gyantse_grd: $(GRD_TOP_STAGES)/final.done

clean-gyantse_grd:
	rm -rf $(GRD_TOP_STAGES) \
	  $(addsuffix /asap7/gyantse_grd/$(GRD_TOP_VARIANT),$(addprefix $(GRD_TOP_WORK)/,results logs reports objects))
