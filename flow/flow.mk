# Physical flow of every level through placement: synth-LEVEL, floorplan-LEVEL and place-LEVEL.
# Included by the top Makefile, or run alone as make -f flow/flow.mk place-bsar_slice.

BSAR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BSAR_FLOW := $(BSAR_ROOT)/flow
BSAR_BUILD := $(BSAR_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

include $(BSAR_ROOT)/tools/tools.mk

LEVELS := bsar_slice bsar_ingress bsar_top
PARTITIONS := bsar_slice bsar_ingress

# Sources
# The package goes first. Each level elaborates only what its top instantiates.
RTL_FILES ?= $(BSAR_ROOT)/rtl/bsar_pkg.sv \
             $(filter-out %/bsar_pkg.sv,$(sort $(wildcard $(BSAR_ROOT)/rtl/*.sv)))
BLACKBOXES_bsar_top := $(PARTITIONS)

# Constraints source the sign-off command's Tcl library (sdc.tcl) for their port budgets
SDC_LIBRARY := /opt/signoff

# Cells that layout must not use
# The platform's own list is replaced, so it is repeated here: cells that crowd the pins,
# clock gates beyond the wrapper's, flops and latches without a scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# Content stamps
# A stamp holds the hash of a stage's inputs and of its settings, and is rewritten only when that
# hash changes, so a stage runs again when the content of its inputs changes, not their dates.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.list
	@echo '$(strip $(2))' >> $@.list
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := place-bsar_top
endif

.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

define level_rules
$(1)_DIR := $(BSAR_BUILD)/$(1)
$(1)_NETLIST := $$($(1)_DIR)/synth/$(1).v
$(1)_RESULTS := $$($(1)_DIR)/results/asap7/$(1)/base
SDC_$(1) ?= $(BSAR_ROOT)/constraints/$(1)/func.sdc
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BSAR_FLOW)/$(1)/config.mk WORK_HOME=$$($(1)_DIR) \
  BSAR_ROOT=$(BSAR_ROOT) BSAR_FLOW=$(BSAR_FLOW) BSAR_BUILD=$(BSAR_BUILD) \
  BSAR_NETLIST=$$($(1)_NETLIST) BSAR_SDC=$$(SDC_$(1)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(FLOW_TOOL_VARS)
$(1)_HOOKS := $(BSAR_FLOW)/common/platform.mk $(BSAR_FLOW)/$(1)/config.mk \
  $(addprefix $(BSAR_FLOW)/common/,floorplan.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) views-$(1)

# Synthesis
synth-$(1): $$($(1)_NETLIST)

$$($(1)_DIR)/stamps/synth.sha: FORCE
	$$(call write_stamp,$$(RTL_FILES) $$(SDC_$(1)) $(SYNTH_SCRIPT) $(BSAR_ROOT)/tools/tools.mk,$(1) $$(BLACKBOXES_$(1)))

$$($(1)_NETLIST): $$($(1)_DIR)/stamps/synth.sha
	rm -rf $$(@D)
	mkdir -p $$(@D)
	env $(SYNTH_ENV) FLOW_HOME=$(FLOW_HOME) BSAR_TOP=$(1) BSAR_RTL='$$(RTL_FILES)' \
	  BSAR_SDC=$$(SDC_$(1)) BSAR_SDC_DIR=$(SDC_LIBRARY) BSAR_BLACKBOXES='$$(BLACKBOXES_$(1))' \
	  BSAR_OUT=$$(@D) $(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $$(@D)/synth.log | tee $$(@D)/summary.txt

# Floorplan: outline, pins, macros, scan flops, taps and power grid
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb

$$($(1)_DIR)/stamps/floorplan.sha: $$($(1)_NETLIST) $$(FLOORPLAN_VIEWS_$(1)) FORCE
	$$(call write_stamp,$$($(1)_NETLIST) $$(SDC_$(1)) $$($(1)_HOOKS) $$(FLOORPLAN_VIEWS_$(1)) $$(FLOORPLAN_MODELS_$(1)) $(BSAR_ROOT)/tools/tools.mk,floorplan $$(LAYOUT_DONT_USE))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan.sha
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$(SDC_$(1)) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan

# Placement, then its timing and checks, a DEF for the early sign-off run and a picture
place-$(1): $$($(1)_DIR)/placed.def

$$($(1)_DIR)/stamps/place.sha: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/stamps/floorplan.sha $(BSAR_FLOW)/common/place.mk,place)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_DIR)/stamps/place.sha
	$$($(1)_ORFS) do-place

$$($(1)_DIR)/placed.def: $$($(1)_RESULTS)/3_place.odb $(BSAR_FLOW)/common/time_placed.tcl $(BSAR_FLOW)/common/picture.tcl
	env BSAR_LEVEL=$(1) BSAR_BUILD=$(BSAR_BUILD) BSAR_RESULTS=$$($(1)_RESULTS) BSAR_DEF=$$@ BSAR_REPORTS=$$($(1)_DIR)/reports \
	  BSAR_SDC=$$(SDC_$(1)) FLOW_HOME=$(FLOW_HOME) $(PNR_CHECKED_RUN) $(BSAR_FLOW)/common/time_placed.tcl \
	  > $$($(1)_DIR)/time_placed.log 2>&1; status=$$$$?; \
	env BSAR_LEVEL=$(1) BSAR_BUILD=$(BSAR_BUILD) BSAR_DEF=$$@ BSAR_IMAGE=$$($(1)_DIR)/placed.png FLOW_HOME=$(FLOW_HOME) \
	  $(IMAGE_RUN) $(BSAR_FLOW)/common/picture.tcl > $$($(1)_DIR)/picture.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/picture.log; exit 1; }; \
	if [ $$$$status -ne 0 ]; then grep -E 'FAIL|ERROR|run ends' $$($(1)_DIR)/time_placed.log; exit 1; fi

# Early views of a placed partition, one corner a session
views-$(1): $$($(1)_DIR)/views/$(1).lef

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/placed.def $(BSAR_FLOW)/common/views.tcl
	for corner in slow typical fast; do \
	  env BSAR_LEVEL=$(1) BSAR_CORNER=$$$$corner BSAR_RESULTS=$$($(1)_RESULTS) BSAR_VIEWS=$$(@D) \
	    BSAR_SDC=$$(SDC_$(1)) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_RUN) $(BSAR_FLOW)/common/views.tcl > $$($(1)_DIR)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_DIR)/views_$$$$corner.log; exit 1; }; \
	done
endef

# The top places its partitions from their abstracts and times them by their models
FLOORPLAN_VIEWS_bsar_top = $(foreach part,$(PARTITIONS),$(BSAR_BUILD)/$(part)/views/$(part).lef)
FLOORPLAN_MODELS_bsar_top = $(foreach part,$(PARTITIONS),$(foreach corner,slow typical fast,$(BSAR_BUILD)/$(part)/views/$(part)_$(corner).lib))

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
