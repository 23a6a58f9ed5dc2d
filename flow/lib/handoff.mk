# =============================================================================
# handoff.mk : hand-off views of every level for chip integration
# =============================================================================

# The partitions' results come from VARIANT and the top's from
# GRD_TOP_VARIANT, both REVISION unless set apart. The two must agree, and the
# folder takes their name.
HANDOFF_VARIANT           := $(VARIANT)
HANDOFF_BUILD             ?= $(ROOT)/build
HANDOFF_DIR               ?= $(ROOT)/build/handoff/$(HANDOFF_VARIANT)
HANDOFF_THREADS           ?= 4
HANDOFF_SCRIPT            := $(ROOT)/flow/lib/handoff.tcl
HANDOFF_LEVELS            := grd_lane grd_kernel gyantse_grd
HANDOFF_CORNERS           := WC BC TC
HANDOFF_MODES             := func shift
# The flat run's figures fill the budgets' slack columns; empty leaves them out.
HANDOFF_FLAT              ?= $(ROOT)/build/flat_timing$(addprefix _,$(filter-out base,$(REVISION)))

handoff_top     = $(filter gyantse_grd,$(1))
handoff_variant = $(if $(handoff_top),$(GRD_TOP_VARIANT),$(VARIANT))
handoff_config  = $(if $(handoff_top),$(GRD_TOP_CONFIG),$(call design_config,$(1)))
handoff_toml    = $(ROOT)/signoff/$(1)$(addprefix _,$(filter-out base,$(if $(handoff_top),$(GRD_TOP_REVISION),$(REVISION)))).toml
handoff_input   = $(HANDOFF_BUILD)/$(1)/results/asap7/$(1)/$(call handoff_variant,$(1))/6_final.$(2)
handoff_out     = $(HANDOFF_DIR)/$(1)

HANDOFF_INPUTS  := $(foreach level,$(HANDOFF_LEVELS),$(foreach ext,odb gds sdc spef v,$(call handoff_input,$(level),$(ext))))

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
$(HANDOFF_INPUTS):
	@echo "handoff: missing input $@" >&2; exit 1

.PHONY: handoff-variants
handoff-variants:
	@if [ "$(VARIANT)" != "$(GRD_TOP_VARIANT)" ] || [ "$(REVISION)" != "$(GRD_TOP_REVISION)" ]; then \
	  echo "handoff: the partitions ($(VARIANT), $(REVISION)) and the top ($(GRD_TOP_VARIANT), $(GRD_TOP_REVISION)) differ" >&2; \
	  exit 1; \
	fi

# Library lists of the flow's own configuration. The top reads the
# partitions' hand-off models of the same corner.
# Both helpers are expanded once more inside the rules below, so a dollar
# meant for the shell is written four times.
handoff_print = env -i PATH="$$$$PATH" HOME="$$$$HOME" $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
  -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(call handoff_config,$(1)) \
  WORK_HOME=$(HANDOFF_DIR)/$(1)/work print-$(2) | sed -n 's/^$(2): //p' | tr ' ' '\n' | sed '/^$$$$/d'

define handoff_check_list
	@[ -s $(1) ] || { echo "handoff: empty library list $(1)" >&2; exit 1; }
	@while read -r library; do \
	  [ -f "$$$$library" ] || { echo "handoff: missing library $$$$library" >&2; exit 1; }; \
	done < $(1)
endef

# -----------------------------------------------------------------------------
# Views of one level
# -----------------------------------------------------------------------------
define handoff_rules

$(call handoff_out,$(1))/$(1).gds: $(call handoff_input,$(1),gds) | handoff-variants
	@mkdir -p $$(@D)
	cp $$< $$@.new && mv $$@.new $$@

$(call handoff_out,$(1))/$(1).v: $(call handoff_input,$(1),v) | handoff-variants
	@mkdir -p $$(@D)
	cp $$< $$@.new && mv $$@.new $$@

# The kit has one RC rule set, so every corner takes the one extraction.
$(call handoff_out,$(1))/$(1)_WC.spef: $(call handoff_input,$(1),spef) | handoff-variants
	@mkdir -p $$(@D)
	cp $$< $$@.new && mv $$@.new $$@

$(call handoff_out,$(1))/$(1)_BC.spef $(call handoff_out,$(1))/$(1)_TC.spef: $(call handoff_out,$(1))/$(1)_WC.spef
	ln -f $$< $$@

$(call handoff_out,$(1))/$(1).lef: $(call handoff_input,$(1),odb) $(HANDOFF_SCRIPT) | handoff-variants
	@mkdir -p $(call handoff_out,$(1))/work
	HANDOFF_STEP=lef HANDOFF_ODB=$(call handoff_input,$(1),odb) HANDOFF_OUT=$$@.new \
	  openroad -exit -no_init -no_splash -threads 1 $(HANDOFF_SCRIPT) \
	  > $(call handoff_out,$(1))/work/lef.log 2>&1 \
	  || { tail -n 5 $(call handoff_out,$(1))/work/lef.log; exit 1; }
	mv $$@.new $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_rules,$(1),$(corner)))
$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_rules,$(1),$(mode)))

.PHONY: handoff-$(1)
handoff-$(1): handoff-variants $(addprefix $(call handoff_out,$(1))/$(1),.gds .v .lef \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

endef

# The views' constraints are the flow's, without set_driving_cell, which the
# timing model would otherwise add to every arc.
define handoff_corner_rules

$(call handoff_out,$(1))/work/libraries_$(2).txt: $(ROOT)/flow/$(1)/config.mk $(call handoff_config,$(1)) \
    $(if $(filter gyantse_grd,$(1)),$(foreach partition,$(PARTITIONS),$(call handoff_out,$(partition))/$(partition)_$(2).lib)) \
    | handoff-variants
	@mkdir -p $$(@D)
ifeq ($(1),gyantse_grd)
	{ $(call handoff_print,$(1),$(2)_NLDM_LIB_FILES); $(call handoff_print,$(1),GRD_FIFO_LIB); \
	  $(foreach partition,$(PARTITIONS),echo $(call handoff_out,$(partition))/$(partition)_$(2).lib;) } > $$@.new
else
	$(call handoff_print,$(1),$(2)_LIB_FILES) > $$@.new
endif
	$(call handoff_check_list,$$@.new)
	mv $$@.new $$@

$(call handoff_out,$(1))/$(1)_$(2).lib: $(call handoff_input,$(1),odb) $(call handoff_input,$(1),sdc) \
    $(call handoff_input,$(1),spef) $(call handoff_out,$(1))/work/libraries_$(2).txt $(HANDOFF_SCRIPT)
	grep -v '^set_driving_cell' $(call handoff_input,$(1),sdc) > $(call handoff_out,$(1))/work/views_$(2).sdc
	HANDOFF_STEP=liberty HANDOFF_CORNER=$(2) HANDOFF_ODB=$(call handoff_input,$(1),odb) \
	HANDOFF_SDC=$(call handoff_out,$(1))/work/views_$(2).sdc HANDOFF_SPEF=$(call handoff_input,$(1),spef) \
	HANDOFF_LIBS=$(call handoff_out,$(1))/work/libraries_$(2).txt HANDOFF_OUT=$$@.new \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPT) \
	  > $(call handoff_out,$(1))/work/liberty_$(2).log 2>&1 \
	  || { tail -n 5 $(call handoff_out,$(1))/work/liberty_$(2).log; exit 1; }
	mv $$@.new $$@

endef

# Each mode's constraints are the files that the level's sign-off
# configuration lists for it, read as sign-off reads them.
handoff_mode_sdcs = python3 -c 'import sys, tomllib; \
  modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
  print(" ".join(sys.argv[3] + "/" + sdc for sdc in modes[sys.argv[2]]))' $(call handoff_toml,$(1)) $(2) $(ROOT)

define handoff_mode_rules

$(call handoff_out,$(1))/$(1)_$(2).sdc: $(call handoff_input,$(1),odb) $(call handoff_input,$(1),spef) \
    $(call handoff_toml,$(1)) $(wildcard $(ROOT)/constraints/$(1)_*.sdc) $(HANDOFF_SCRIPT) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_out,$(1))/work/libraries_$(corner).txt)
	sdcs=$$$$($(call handoff_mode_sdcs,$(1),$(2))) || exit 1; \
	SIGNOFF_MODE=$(2) HANDOFF_STEP=sdc HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_ROOT=$(ROOT) \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SDCS="$$$$sdcs" \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)=$(call handoff_out,$(1))/work/libraries_$(corner).txt) \
	HANDOFF_ODB=$(call handoff_input,$(1),odb) HANDOFF_SPEF=$(call handoff_input,$(1),spef) HANDOFF_OUT=$$@.new \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPT) \
	  > $(call handoff_out,$(1))/work/sdc_$(2).log 2>&1 \
	  || { tail -n 5 $(call handoff_out,$(1))/work/sdc_$(2).log; exit 1; }
	mv $$@.new $$@

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# -----------------------------------------------------------------------------
# Whole hand-off
# -----------------------------------------------------------------------------
# The manifest ties every file to its checksum, its source and the commit.
.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@{ echo "revision   $(REVISION)"; \
	   echo "variant    $(HANDOFF_VARIANT)"; \
	   echo "commit     $$(git -C $(ROOT) rev-parse HEAD)$$(git -C $(ROOT) diff --quiet HEAD || echo ' (modified)')"; \
	   $(foreach level,$(HANDOFF_LEVELS),echo "source     $(patsubst $(ROOT)/%,%,$(dir $(call handoff_input,$(level),odb)))";) \
	   echo; \
	   cd $(HANDOFF_DIR) && find $(HANDOFF_LEVELS) -maxdepth 1 -type f | sort | xargs sha256sum; \
	 } > $(HANDOFF_DIR)/manifest.txt.new
	mv $(HANDOFF_DIR)/manifest.txt.new $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: $(HANDOFF_DIR)"

# -----------------------------------------------------------------------------
# Generated documents
# -----------------------------------------------------------------------------
.PHONY: handoff-docs
handoff-docs: handoff
	python3 scripts/pin_list.py --odb $(call handoff_input,gyantse_grd,odb) \
	  --revision $(REVISION) --out doc/pins_$(REVISION).rst
	python3 scripts/port_budgets.py --handoff $(HANDOFF_DIR) --revision $(REVISION) \
	  $(if $(HANDOFF_FLAT),--flat $(HANDOFF_FLAT),--no-flat) --out doc/port_budgets_$(REVISION).rst
