# =============================================================================
# Makefile : implementation flow of the gridder partitions
# =============================================================================

ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 8
REVISION       ?= base
VARIANT        ?= $(REVISION)
PARTITIONS     := grd_lane grd_kernel

SHELL          := /usr/bin/env bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := help

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
SOURCES_grd_lane   ?= rtl/grd_pkg.v $(sort $(wildcard rtl/grd_lane*.v)) \
                      rtl/grd_cache_ram.v rtl/grd_bank_ram.v rtl/grd_clock_gate.v rtl/grd_sync.v
SOURCES_grd_kernel ?= rtl/grd_pkg.v $(sort $(wildcard rtl/grd_kernel*.v)) \
                      rtl/grd_turn_ram.v rtl/grd_clock_gate.v rtl/grd_sync.v
SDC_grd_lane       ?= constraints/grd_lane_func.sdc
SDC_grd_kernel     ?= constraints/grd_kernel_func.sdc

# The platform overwrites DONT_USE_CELLS from a design config, so it goes on
# the command line. DFFHQx4 has no scan twin.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Clock tree buffers of a partition, when not the tree builder's own choice.
# They live here and not in the partition's config.mk, which keys synthesis:
# a change reruns the tree stage and what follows, not the placement. The
# kernel's tree of BUFx24 levels took 34 to 60 ps a level (run 21); with
# BUFx12f and BUFx8 its mean insertion fell by 52 ps at the tree's estimate.
CTS_BUF_LIST_grd_kernel ?= BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Hold slack (ps) that the routed-block ECO leaves inside a partition. Flat
# timing reads hold inside a block 4 to 6 ps worse than the block alone; on
# paths from input ports the top's own paths replace the zero hold budget.
HOLD_ECO_MARGIN      ?= 6
HOLD_ECO_PORT_MARGIN ?= 0
HOLD_ECO_JOBS        ?= 4
# A derived revision's ECO also takes setup misses one threshold faster where
# hold keeps its margin (--setup): the narrowed lane's route left -7.0 ps at
# the slow corner. The base partitions' ECO ran without it and met setup.
HOLD_ECO_SETUP        = $(if $(filter-out base,$(REVISION)),--setup)
# Threshold swaps only. The delay cells' incremental route runs the detailed
# router over the routed block in a fresh session, which met some 865 spacing
# violations on M1 and M2 that the route had not left and stopped on a pin
# without an access point (DRT-1231) in the narrowed kernel (run 16).
HOLD_ECO_INSERT      ?= --no-insert

# -----------------------------------------------------------------------------
# ORFS invocation
# -----------------------------------------------------------------------------
work     = $(ROOT)/build/$(1)
stamps   = $(ROOT)/build/$(1)/stamps/$(VARIANT)
results  = $(ROOT)/build/$(1)/results/asap7/$(1)/$(VARIANT)
reports  = $(ROOT)/build/$(1)/reports/asap7/$(1)/$(VARIANT)
logs     = $(ROOT)/build/$(1)/logs/asap7/$(1)/$(VARIANT)
views_dir = $(ROOT)/build/$(1)/views$(if $(filter-out base,$(REVISION)),_$(REVISION))
variant_suffix = $(if $(filter-out base,$(VARIANT)),_$(VARIANT))
design_config = $(ROOT)/flow/$(1)/$(if $(filter-out base,$(REVISION)),$(REVISION),config).mk

# A derived revision starts from the base's placement
BASE_BUILD   ?= $(ROOT)/build
base_results  = $(BASE_BUILD)/$(1)/results/asap7/$(1)/base

orfs_args = FLOW_HOME=$(FLOW_HOME) \
            DESIGN_CONFIG=$(call design_config,$(1)) \
            WORK_HOME=$(call work,$(1)) \
            FLOW_VARIANT=$(VARIANT) \
            NUM_CORES=$(NUM_CORES) \
            VERILOG_FILES="$(addprefix $(ROOT)/,$(SOURCES_$(1)))" \
            PARTITION_SDC=$(ROOT)/$(SDC_$(1)) \
            DONT_USE_CELLS="$(DONT_USE)" \
            $(if $(wildcard $(ROOT)/flow/$(1)/clock.tcl),POST_CTS_TCL=$(ROOT)/flow/$(1)/clock.tcl) \
            $(if $(wildcard $(ROOT)/flow/$(1)/tree.tcl),PRE_CTS_TCL=$(ROOT)/flow/$(1)/tree.tcl) \
            $(if $(CTS_BUF_LIST_$(1)),CTS_BUF_LIST="$(CTS_BUF_LIST_$(1))")

# The flow's own steps run one at a time: under the jobserver of a parallel
# make they start before the step that writes their input.
orfs     = $(MAKE) -j1 --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile $(call orfs_args,$(1))

# Time and peak memory of a step, appended to the partition's run log (one
# for each variant but the base).
timed    = /usr/bin/time -f "$(2) %e s %M kB" -a -o $(call work,$(1))/runtime$(variant_suffix).log

# A variable of a partition's ORFS configuration, read by the recipe's shell
orfs_value = $$($(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p')

# -----------------------------------------------------------------------------
# Content keys
# -----------------------------------------------------------------------------
# A key file is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and not on new dates. $(1) is the key file and $(2)
# the files and words that feed it.
define write_key
	@mkdir -p $(dir $(1))
	@{ for file in $(sort $(filter-out %:,$(2))); do \
	     if [ -f $$file ]; then echo "$$file"; cat $$file; else echo "$$file"; fi; \
	   done; echo '$(filter %:,$(2))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "key changed: $(notdir $(1))"; fi
endef

FORCE:
.PHONY: FORCE

# -----------------------------------------------------------------------------
# Stages of a partition
# -----------------------------------------------------------------------------
define synth_rules

$(call stamps,$(1))/synth.key: FORCE
	$$(call write_key,$$@,$$(addprefix $(ROOT)/,$$(SOURCES_$(1)) $$(SDC_$(1))) \
	  $(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/$(1)/flow.sdc $(ROOT)/flow/$(1)/parasitics.tcl \
	  dont_use:$$(subst $$(space),_,$$(DONT_USE)):)

$(call stamps,$(1))/synth.done: $(call stamps,$(1))/synth.key
	@for file in $$(SOURCES_$(1)) $$(SDC_$(1)); do \
	  [ -f $(ROOT)/$$$$file ] || { echo "missing input: $$$$file"; exit 1; }; done
	$$(call orfs,$(1)) clean_synth
	$$(call timed,$(1),synth) $$(call orfs,$(1)) synth
	$$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/lib/report_cells.tcl RUN_LOG_NAME_STEM=1_cells \
	  CELLS_STAGE=1_synth
	@touch $$@

endef

# A derived revision has no synthesis and no scan insertion of its own. Its
# netlist is the base's after stitching and before the placement repair: the
# base's stitch hook on the base's global placement, with the chain order
# checked against the base's placed database.
define base_netlist_rules

$(call stamps,$(1))/synth.key: FORCE
	$$(call write_key,$$@,$(call base_results,$(1))/3_3_place_gp.odb $$(addprefix $(ROOT)/,$$(SDC_$(1))) \
	  $(ROOT)/flow/$(1)/config.mk $(call design_config,$(1)) $(ROOT)/flow/$(1)/flow.sdc \
	  $(ROOT)/flow/$(1)/parasitics.tcl $(ROOT)/flow/$(1)/place.mk \
	  $$(addprefix $(ROOT)/flow/lib/,base_netlist.tcl stitch_hook.tcl stitch.tcl scan.tcl) \
	  dont_use:$$(subst $$(space),_,$$(DONT_USE)):)

$(call stamps,$(1))/synth.done: $(call stamps,$(1))/synth.key
	$$(call orfs,$(1)) clean_synth
	$$(call timed,$(1),base_netlist) $$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/lib/base_netlist.tcl \
	  RUN_LOG_NAME_STEM=1_0_base_netlist BASE_GLOBAL_PLACE_ODB=$(call base_results,$(1))/3_3_place_gp.odb \
	  BASE_PLACE_ODB=$(call base_results,$(1))/3_place.odb BASE_NETLIST=$(call results,$(1))/1_0_base_stitched.v
	cp $(call results,$(1))/1_0_base_stitched.v $(call results,$(1))/1_2_yosys.v
	cp $(ROOT)/flow/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc
	$$(call timed,$(1),read_netlist) $$(call orfs,$(1)) do-1_synth
	$$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/lib/report_cells.tcl RUN_LOG_NAME_STEM=1_cells \
	  CELLS_STAGE=1_synth
	@touch $$@

endef

define partition_rules

$(call stamps,$(1))/floorplan.key: $(call stamps,$(1))/synth.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/synth.key $(ROOT)/flow/$(1)/floorplan.mk \
	  $$(addprefix $(ROOT)/flow/$(1)/,setup.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl) \
	  $(if $(filter-out base,$(REVISION)),$(wildcard $(ROOT)/flow/$(1)/$(REVISION)_macros.tcl)) \
	  $$(addprefix $(ROOT)/flow/lib/,scan.tcl macros.tcl pins.tcl pdn.tcl))

$(call stamps,$(1))/floorplan.done: $(call stamps,$(1))/floorplan.key
	$$(call timed,$(1),floorplan) $$(call orfs,$(1)) do-floorplan
	@touch $$@

$(call stamps,$(1))/global_place.key: $(call stamps,$(1))/floorplan.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/floorplan.key $(ROOT)/flow/$(1)/place.mk \
	  $(ROOT)/flow/$(1)/report.tcl $(ROOT)/flow/lib/report.tcl pins_kept_from_floorplan:)

# ORFS drops FOOTPRINT_TCL before its pin step, which would then place the
# pins again, so the step is a copy.
$(call stamps,$(1))/global_place.done: $(call stamps,$(1))/global_place.key
	$$(call timed,$(1),global_place_skip_io) $$(call orfs,$(1)) do-3_1_place_gp_skip_io
	cp $(call results,$(1))/3_1_place_gp_skip_io.odb $(call results,$(1))/3_2_place_iop.odb
	$$(call timed,$(1),global_place) $$(call orfs,$(1)) do-3_3_place_gp
	@touch $$@

$(call stamps,$(1))/place.key: $(call stamps,$(1))/global_place.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/global_place.key \
	  $$(addprefix $(ROOT)/flow/lib/,stitch_hook.tcl stitch.tcl scan.tcl backend.mk))

$(call stamps,$(1))/place.done: $(call stamps,$(1))/place.key
	$$(call timed,$(1),detail_place) $$(call orfs,$(1)) \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/lib/report_cells.tcl RUN_LOG_NAME_STEM=3_cells \
	  CELLS_STAGE=3_place
	cp $(call reports,$(1))/3_place_cells.rpt $(call work,$(1))/$(1)_place$(variant_suffix).txt
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/lib/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture PICTURE_STAGE=3_place PICTURE_FILE=$(call work,$(1))/$(1)_place$(variant_suffix).png
	@touch $$@

$(call stamps,$(1))/cts.key: $(call stamps,$(1))/place.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/place.key \
	  $$(addprefix $(ROOT)/flow/lib/,backend.mk post_cts.tcl) $(wildcard $(ROOT)/flow/$(1)/clock.tcl) \
	  $(wildcard $(ROOT)/flow/$(1)/tree.tcl) $(if $(CTS_BUF_LIST_$(1)),cts_buf_list:$(subst $(space),_,$(CTS_BUF_LIST_$(1))):))

$(call stamps,$(1))/cts.done: $(call stamps,$(1))/cts.key
	$$(call timed,$(1),cts) $$(call orfs,$(1)) do-cts
	@touch $$@

# A derived revision's lane reads the shared incremental-route wrapper
$(call stamps,$(1))/grt.key: $(call stamps,$(1))/cts.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/cts.key \
	  $(if $(filter-out base,$(REVISION)),$(ROOT)/flow/lib/grt_incremental.tcl))

$(call stamps,$(1))/grt.done: $(call stamps,$(1))/grt.key
	$$(call timed,$(1),global_route) $$(call orfs,$(1)) do-5_1_grt
	@touch $$@

$(call stamps,$(1))/route.key: $(call stamps,$(1))/grt.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/grt.key)

$(call stamps,$(1))/route.done: $(call stamps,$(1))/route.key
	$$(call timed,$(1),detail_route) $$(call orfs,$(1)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $$@

$(call stamps,$(1))/eco.key: $(call stamps,$(1))/route.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/route.key $(ROOT)/flow/lib/hold_eco.py \
	  $(ROOT)/flow/lib/hold_eco.tcl $(ROOT)/signoff/$(1).toml $$(wildcard $(ROOT)/constraints/$(1)_*.sdc) \
	  hold_margin:$$(HOLD_ECO_MARGIN):$$(HOLD_ECO_PORT_MARGIN): $$(if $$(HOLD_ECO_SETUP),eco_setup:) \
	  eco_insert:$$(subst -,,$$(HOLD_ECO_INSERT)):)

# Hold ECO on the routed block, timed as sign-off times it. It reads the
# route's own result and writes 5_route.odb, which the finishing stage reads,
# so a rerun starts again from the unchanged route. A clean block comes out
# as an exact copy.
$(call stamps,$(1))/eco.done: $(call stamps,$(1))/eco.key
	$$(call timed,$(1),hold_eco) python3 $(ROOT)/flow/lib/hold_eco.py \
	  --config $(ROOT)/signoff/$(1).toml --root $(ROOT) --platform $(FLOW_HOME)/platforms/asap7 \
	  --input $(call results,$(1))/5_3_fillcell.odb --output $(call results,$(1))/5_route.odb \
	  --libs-slow "$$(call orfs_value,$(1),WC_LIB_FILES)" --libs-fast "$$(call orfs_value,$(1),BC_LIB_FILES)" \
	  --signal-layers $$(call orfs_value,$(1),MIN_ROUTING_LAYER)-$$(call orfs_value,$(1),MAX_ROUTING_LAYER) \
	  --clock-layers $$(call orfs_value,$(1),MIN_CLK_ROUTING_LAYER)-$$(call orfs_value,$(1),MAX_ROUTING_LAYER) \
	  --margin $(HOLD_ECO_MARGIN) --port-margin $(HOLD_ECO_PORT_MARGIN) --jobs $(HOLD_ECO_JOBS) $(HOLD_ECO_SETUP) $(HOLD_ECO_INSERT) \
	  --work $(call work,$(1))/eco/$(VARIANT) --report $(call reports,$(1))/5_4_hold_eco.rpt
	@touch $$@

$(call stamps,$(1))/final.key: $(call stamps,$(1))/eco.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/eco.key $(ROOT)/flow/lib/picture.tcl)

$(call stamps,$(1))/final.done: $(call stamps,$(1))/final.key
	$$(call timed,$(1),finish) $$(call orfs,$(1)) do-finish
	$$(call timed,$(1),gds) $$(call orfs,$(1)) do-gds
	$$(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/lib/report_cells.tcl RUN_LOG_NAME_STEM=6_cells \
	  CELLS_STAGE=6_final
	@touch $$@

$(call stamps,$(1))/abstract.key: $(call stamps,$(1))/final.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/final.key views:WC_BC_TC:6_final:)

# One session a corner: with both loaded, the fast view takes the slow
# clock-to-output. The views leave out set_driving_cell, which the timing
# model would otherwise add to every arc.
$(call stamps,$(1))/abstract.done: $(call stamps,$(1))/abstract.key
	@mkdir -p $(call views_dir,$(1))
	for corner in WC BC TC; do \
	  views=$(call work,$(1))/results/asap7/$(1)/$(VARIANT)_views_$$$$corner; \
	  mkdir -p $$$$views; \
	  cp $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef $$$$views/; \
	  grep -v '^set_driving_cell' $(call results,$(1))/6_final.sdc > $$$$views/6_final.sdc; \
	  $$(call timed,$(1),abstract_$$$$corner) $$(call orfs,$(1)) FLOW_VARIANT=$(VARIANT)_views_$$$$corner \
	    CORNERS=$$$$corner ABSTRACT_SOURCE=6_final do-generate_abstract || exit 1; \
	  cp $$$$views/$(1)_$$$$corner.lib $(call views_dir,$(1))/$(1)_$$$$corner.lib; \
	  cp $$$$views/$(1).lef $(call views_dir,$(1))/$(1).lef; \
	done
	@touch $$@

# Views of the placement, for the checks of every landing, which stop short
# of routing. They take the place of the final views in build/LEVEL/views
# (views_REVISION for a derived revision).
$(call stamps,$(1))/place_views.key: $(call stamps,$(1))/place.done FORCE
	$$(call write_key,$$@,$(call stamps,$(1))/place.key views:WC_BC_TC:3_place:)

# The same recipe as the final views.
$(call stamps,$(1))/place_views.done: $(call stamps,$(1))/place_views.key
	@mkdir -p $(call views_dir,$(1))
	for corner in WC BC TC; do \
	  views=$(call work,$(1))/results/asap7/$(1)/$(VARIANT)_place_views_$$$$corner; \
	  mkdir -p $$$$views; \
	  cp $(call results,$(1))/3_place.odb $$$$views/; \
	  grep -v '^set_driving_cell' $(call results,$(1))/3_place.sdc > $$$$views/3_place.sdc; \
	  $$(call timed,$(1),place_views_$$$$corner) $$(call orfs,$(1)) FLOW_VARIANT=$(VARIANT)_place_views_$$$$corner \
	    CORNERS=$$$$corner ABSTRACT_SOURCE=3_place do-generate_abstract || exit 1; \
	  cp $$$$views/$(1)_$$$$corner.lib $(call views_dir,$(1))/$(1)_$$$$corner.lib; \
	  cp $$$$views/$(1).lef $(call views_dir,$(1))/$(1).lef; \
	done
	@touch $$@

.PHONY: synth-$(1) floorplan-$(1) global_place-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) abstract-$(1) place_views-$(1)
synth-$(1):        $(call stamps,$(1))/synth.done
floorplan-$(1):    $(call stamps,$(1))/floorplan.done
global_place-$(1): $(call stamps,$(1))/global_place.done
place-$(1):        $(call stamps,$(1))/place.done
cts-$(1):          $(call stamps,$(1))/cts.done
grt-$(1):          $(call stamps,$(1))/grt.done
route-$(1):        $(call stamps,$(1))/route.done
eco-$(1):          $(call stamps,$(1))/eco.done
final-$(1):        $(call stamps,$(1))/final.done
place_views-$(1):  $(call stamps,$(1))/place_views.done
abstract-$(1):     $(call stamps,$(1))/abstract.done

endef

space := $(subst ,, )
$(foreach partition,$(PARTITIONS),$(eval $(call $(if $(filter-out base,$(REVISION)),base_netlist_rules,synth_rules),$(partition))))
$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
.PHONY: synth floorplan place abstract ci-place help
synth:     $(addprefix synth-,$(PARTITIONS))
floorplan: $(addprefix floorplan-,$(PARTITIONS))
place:     $(addprefix place-,$(PARTITIONS))
abstract:  $(addprefix abstract-,$(PARTITIONS))

# The lane through global placement, then the placement checks.
ci-place: global_place-grd_lane
	$(call orfs,grd_lane) run RUN_SCRIPT=$(ROOT)/flow/lib/check_placement.tcl RUN_LOG_NAME_STEM=3_3_checks \
	  CHECK_STAGE=3_3_place_gp CHECK_SDC=$(ROOT)/flow/grd_lane/flow.sdc

# Placement pictures of every level for the documents, from the placed
# databases and the top's own dump.
.PHONY: pictures
pictures: place-grd_lane place-grd_kernel place-gyantse_grd
	mkdir -p doc/images build/pictures
	for level in grd_lane grd_kernel; do \
	  ODB=build/$$level/results/asap7/$$level/$(VARIANT)/3_place.odb DUMP=build/pictures/$$level.txt \
	    openroad -exit -no_init -no_splash flow/lib/layout_dump.tcl || exit 1; \
	  python3 flow/lib/render_png.py build/pictures/$$level.txt build/pictures/$$level.png || exit 1; \
	  cp build/pictures/$$level.png doc/images/$${level}_place.png; \
	done
	cp build/gyantse_grd/reports/asap7/gyantse_grd/$(VARIANT)/grd_place.png doc/images/gyantse_grd_place.png

# Layout pictures of the routed levels, as the flow's final report draws them
.PHONY: final_pictures
final_pictures: final-grd_lane final-grd_kernel final-gyantse_grd
	mkdir -p doc/images
	for level in grd_lane grd_kernel gyantse_grd; do \
	  cp build/$$level/reports/asap7/$$level/$(VARIANT)/final_all.webp.png doc/images/$${level}_final.png || exit 1; \
	done

# Every level of both revisions from the committed files to GDS, ECO stages
# included, then the whole sign-off runs and the project's own checks. The
# top reads the partitions' final views, so it is made after them; the
# narrowed revision starts from the base's stitched netlists, so its
# partitions start once the base partitions are placed, and its top once the
# base top is placed. 'make signoff' runs the independent builds side by
# side (SIGNOFF_JOBS of them).
SIGNOFF_JOBS ?= 4
.PHONY: signoff signoff-build build-base build-narrowed
.PHONY: build-base-partitions-placed build-base-partitions build-base-top-placed build-narrowed-partitions
build-base-partitions-placed:
	$(MAKE) --no-print-directory place-grd_lane place-grd_kernel

build-base-partitions: build-base-partitions-placed
	$(MAKE) --no-print-directory abstract-grd_lane abstract-grd_kernel

build-narrowed-partitions: build-base-partitions-placed
	$(MAKE) --no-print-directory REVISION=narrowed abstract-grd_lane abstract-grd_kernel

build-base-top-placed: build-base-partitions
	$(MAKE) --no-print-directory place-gyantse_grd

build-base: build-base-top-placed
	$(MAKE) --no-print-directory final-gyantse_grd

build-narrowed: build-base-top-placed build-narrowed-partitions
	$(MAKE) --no-print-directory REVISION=narrowed final-gyantse_grd

signoff-build: build-base build-narrowed

signoff:
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-build
	REVISIONS="base narrowed" scripts/signoff.sh

# Checks of every landing: function at each level, the lane through global
# placement, floorplan targets and early sign-off.
.PHONY: ci
ci:
	scripts/ci.sh

help:
	@echo "targets: synth-LEVEL floorplan-LEVEL global_place-LEVEL place-LEVEL route-LEVEL eco-LEVEL"
	@echo "         final-LEVEL abstract-LEVEL"
	@echo "         synth floorplan place abstract ci-place   (LEVEL: $(PARTITIONS))"
	@echo "         REVISION=base|narrowed (default base)"

-include flow/gyantse_grd/top.mk
-include flow/lib/handoff.mk
