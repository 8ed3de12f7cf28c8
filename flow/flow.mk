# Physical flow of every level: synth-LEVEL, floorplan-LEVEL, place-LEVEL, cts-LEVEL, grt-LEVEL,
# route-LEVEL and final-LEVEL. Included by the top Makefile, or run alone as
# make -f flow/flow.mk route-bsar_slice.

BSAR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BSAR_FLOW := $(BSAR_ROOT)/flow
BSAR_BUILD := $(BSAR_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

include $(BSAR_ROOT)/tools/tools.mk

LEVELS := bsar_slice bsar_ingress bsar_top

# Estimate of the global routes' parasitics by the extraction rules, a hook of the router's own
# (tools/); without it the estimate takes the platform's layer values
PNR_ESTIMATE_HOOK ?= $(BSAR_ROOT)/tools/estimate_rules.tcl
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
$(1)_FLOW_SDC := $$($(1)_DIR)/flow.sdc
$(1)_VIEW_SDC := $$($(1)_DIR)/views.sdc
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BSAR_FLOW)/$(1)/config.mk WORK_HOME=$$($(1)_DIR) \
  BSAR_ROOT=$(BSAR_ROOT) BSAR_FLOW=$(BSAR_FLOW) BSAR_BUILD=$(BSAR_BUILD) \
  BSAR_NETLIST=$$($(1)_NETLIST) BSAR_SDC=$$($(1)_FLOW_SDC) BSAR_FLOW_SDC=$$($(1)_FLOW_SDC) \
  BSAR_CONSTRAINTS=$(BSAR_ROOT)/constraints/$(1) BSAR_ESTIMATE_HOOK=$(PNR_ESTIMATE_HOOK) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(FLOW_TOOL_VARS)
$(1)_HOOKS := $(BSAR_FLOW)/common/platform.mk $(BSAR_FLOW)/$(1)/config.mk \
  $(addprefix $(BSAR_FLOW)/common/,floorplan.tcl post_pdn.tcl rails.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl)
$(1)_LAYOUT_ENV = BSAR_LEVEL=$(1) BSAR_BUILD=$(BSAR_BUILD) BSAR_FLOW=$(BSAR_FLOW) BSAR_RESULTS=$$($(1)_RESULTS) \
  BSAR_REPORTS=$$($(1)_DIR)/reports BSAR_FLOW_SDC=$$($(1)_FLOW_SDC) FLOW_HOME=$(FLOW_HOME) \
  BSAR_ESTIMATE_HOOK=$(PNR_ESTIMATE_HOOK)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) views-$(1)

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

# Layout constraints
# The layout reads the functional constraints with scan_en left free, so that the shift paths
# between the scan flops get their hold repair too, and a level's layout-only margins
# (constraints/LEVEL/layout.sdc) after them. The partition views are written without the
# input driving cells, since the top drives those pins with its own cells.
$$($(1)_FLOW_SDC): $$(SDC_$(1)) $$(wildcard $(BSAR_ROOT)/constraints/$(1)/layout.sdc)
	mkdir -p $$(@D)
	sed '/^set_case_analysis 0 \[get_ports scan_en\]$$$$/d' $$< > $$@
	test $$$$(($$$$(wc -l < $$<) - $$$$(wc -l < $$@))) -eq 1 || { echo "$$<: no single scan_en case to free"; rm -f $$@; exit 1; }
	$$(if $$(wildcard $(BSAR_ROOT)/constraints/$(1)/layout.sdc),cat $(BSAR_ROOT)/constraints/$(1)/layout.sdc >> $$@)

$$($(1)_VIEW_SDC): $$(SDC_$(1))
	mkdir -p $$(@D)
	sed '/^set_case_analysis 0 \[get_ports scan_en\]$$$$/d' $$< | grep -v '^set_driving_cell ' > $$@

$$($(1)_DIR)/stamps/floorplan.sha: $$($(1)_NETLIST) $$($(1)_FLOW_SDC) $$(FLOORPLAN_VIEWS_$(1)) FORCE
	$$(call write_stamp,$$($(1)_NETLIST) $$($(1)_FLOW_SDC) $$($(1)_HOOKS) $$(FLOORPLAN_VIEWS_$(1)) $$(FLOORPLAN_MODELS_$(1)) $(BSAR_ROOT)/tools/tools.mk,floorplan $$(LAYOUT_DONT_USE))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan.sha
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_FLOW_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan

# Placement, then its timing and checks, a DEF for the early sign-off run and a picture
place-$(1): $$($(1)_DIR)/placed.def

$$($(1)_DIR)/stamps/place.sha: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/stamps/floorplan.sha $(BSAR_FLOW)/common/place.mk $(BSAR_FLOW)/common/scan_stitch.tcl $(BSAR_ROOT)/rtl/bsar_pkg.sv,place)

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

# Clock tree, with the memories on the register tree and timing repaired against it
cts-$(1): $$($(1)_RESULTS)/4_cts.odb

$$($(1)_DIR)/stamps/cts.sha: $$($(1)_RESULTS)/3_place.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/stamps/place.sha $(BSAR_FLOW)/common/cts.mk $(BSAR_FLOW)/common/cts_pre.tcl $(BSAR_FLOW)/common/cts_post.tcl $(PNR_ESTIMATE_HOOK) $(BSAR_FLOW)/common/scan_order.tcl $(BSAR_FLOW)/common/modes.tcl \
	  $(BSAR_ROOT)/constraints/$(1)/bist.sdc $(BSAR_ROOT)/constraints/$(1)/shift.sdc,cts)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_DIR)/stamps/cts.sha
	$$($(1)_ORFS) do-cts
	$$(call time_layout,$(1),cts)

# Global route, which stops the flow on overflow or on a setup miss beyond GRT_SETUP_LIMIT_PS
grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb

$$($(1)_DIR)/stamps/grt.sha: $$($(1)_RESULTS)/4_cts.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/stamps/cts.sha $(BSAR_FLOW)/common/route.mk $(BSAR_FLOW)/common/grt_post.tcl \
	  $(BSAR_FLOW)/common/time_layout.tcl $(PNR_ESTIMATE_HOOK),grt $$(GRT_SETUP_LIMIT_PS) $$(GRT_SETUP_LIMIT_PS_$(1)))

# The top's flow reads the partitions' models lengthened for the tree builder, so its setup is
# taken from a session of its own with the models as written (func, slow corner).
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_DIR)/stamps/grt.sha
	$$($(1)_ORFS) do-5_1_grt
	$(if $(filter $(1),$(PARTITIONS)),,env $$($(1)_LAYOUT_ENV) BSAR_STAGE=grt BSAR_MODE=func BSAR_CORNER=slow \
	  BSAR_MODE_SDC=$(BSAR_ROOT)/constraints/$(1)/func.sdc $(PNR_RUN) $(BSAR_FLOW)/common/time_layout.tcl \
	  > $$($(1)_DIR)/time_grt_func_slow.log 2>&1 || { rm -f $$@; tail -20 $$($(1)_DIR)/time_grt_func_slow.log; exit 1; })
	@cat $$($(1)_DIR)/reports/grt_summary.txt $(if $(filter $(1),$(PARTITIONS)),,$$($(1)_DIR)/reports/grt_func_slow_summary.txt)
	@awk -v limit=$$(GRT_SETUP_LIMIT_PS) '$$$$1 == "overflow" && $$$$2 > 0 {bad = 1; print "global route overflows"} \
	  END {exit bad}' $$($(1)_DIR)/reports/grt_summary.txt || { rm -f $$@; exit 1; }
	@awk -v limit=$$(or $$(GRT_SETUP_LIMIT_PS_$(1)),$$(GRT_SETUP_LIMIT_PS)) '$$$$1 == "setup_wns_ps" && $$$$2 < limit {bad = 1; print "setup misses by more than " (-limit) " ps"} \
	  END {exit bad}' $$($(1)_DIR)/reports/$(if $(filter $(1),$(PARTITIONS)),grt_summary.txt,grt_func_slow_summary.txt) || { rm -f $$@; exit 1; }

# Detailed route and fillers
route-$(1): $$($(1)_RESULTS)/5_route.odb

$$($(1)_DIR)/stamps/route.sha: $$($(1)_RESULTS)/5_1_grt.odb FORCE
	$$(call write_stamp,$$($(1)_DIR)/stamps/grt.sha $(BSAR_FLOW)/common/route_post.tcl $(BSAR_FLOW)/common/fill_pre.tcl $(BSAR_FLOW)/common/modes.tcl \
	  $(if $(filter $(1),$(PARTITIONS)),,$(BSAR_FLOW)/common/route_repair.tcl),route $(ROUTE_SETUP_MARGIN_PS) $(ROUTE_HOLD_MARGIN_PS) $(ROUTE_REPAIR_PASSES))

# A level with partitions gets its timing repair after the routing stage, one corner a session
# (flow/common/route_repair.tcl): setup at the slow corner, hold at the fast one, and setup again,
# before the fillers go in (ROUTE_REPAIR_PASSES).

$$($(1)_RESULTS)/5_route.odb: $$($(1)_DIR)/stamps/route.sha
	$$($(1)_ORFS) do-5_2_route
	$(if $(filter $(1),$(PARTITIONS)),,pass=0; for step in $(ROUTE_REPAIR_PASSES); do pass=$$$$((pass + 1)); \
	  log=$$($(1)_DIR)/route_repair_$$$$pass.log; \
	  set -- $$$$(echo $$$$step | tr : ' '); \
	  env $$($(1)_LAYOUT_ENV) BSAR_DB=$$($(1)_RESULTS)/5_2_route.odb BSAR_CORNER=$$$$1 \
	    BSAR_SKIP_HOLD=$$$$2 BSAR_CONSTRAINTS=$(BSAR_ROOT)/constraints/$(1) \
	    BSAR_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN_PS) BSAR_HOLD_MARGIN=$$$${3:-$(ROUTE_HOLD_MARGIN_PS)} \
	    $(PNR_RUN) $(BSAR_FLOW)/common/route_repair.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  grep -E '^(Repaired slack|Wiring faults)' $$$$log; done)
	$$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final layout: database, DEF and GDS for sign-off, timing at each corner, a picture, and the
# views of a partition
final-$(1): $$($(1)_DIR)/final.gds $$($(1)_DIR)/reports/final_timing.txt $$(if $$(filter $(1),$(PARTITIONS)),views-$(1))

$$($(1)_DIR)/final.def: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-finish
	cp $$($(1)_RESULTS)/6_final.def $$@
	env BSAR_LEVEL=$(1) BSAR_BUILD=$(BSAR_BUILD) BSAR_DEF=$$@ BSAR_IMAGE=$$($(1)_DIR)/final.png FLOW_HOME=$(FLOW_HOME) \
	  $(IMAGE_RUN) $(BSAR_FLOW)/common/picture.tcl > $$($(1)_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/picture_final.log; exit 1; }

$$($(1)_DIR)/reports/final_timing.txt: $$($(1)_DIR)/final.def $(BSAR_FLOW)/common/time_layout.tcl $(BSAR_FLOW)/common/clock_report.tcl
	$$(call time_layout,$(1),final)
	cat $$(@D)/final_*_summary.txt > $$@

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def
	$$($(1)_ORFS) do-gds
	cp $$($(1)_RESULTS)/6_final.gds $$@

# Views of a routed partition, one corner a session, from constraints without input drivers
views-$(1): $$($(1)_DIR)/views/$(1).lef

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/final.def $$($(1)_DIR)/final.gds $$($(1)_VIEW_SDC) \
  $(BSAR_FLOW)/common/views.tcl \
  $(BSAR_FLOW)/common/abstract_pins.py
	for corner in slow typical fast; do \
	  env BSAR_LEVEL=$(1) BSAR_CORNER=$$$$corner BSAR_RESULTS=$$($(1)_RESULTS) BSAR_VIEWS=$$(@D) \
	    BSAR_SDC=$$($(1)_VIEW_SDC) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_RUN) $(BSAR_FLOW)/common/views.tcl > $$($(1)_DIR)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_DIR)/views_$$$$corner.log; exit 1; }; \
	done
	python3 $(BSAR_FLOW)/common/abstract_pins.py $$@ $$($(1)_DIR)/final.gds
endef

# The top places its partitions from their abstracts and times them by their models
FLOORPLAN_VIEWS_bsar_top = $(foreach part,$(PARTITIONS),$(BSAR_BUILD)/$(part)/views/$(part).lef) $(TREE_VIEWS)

# The top's layout reads the models with their clock tree paths 100 ps longer, so that the tree
# builder brings every partition's clock early and the step after the tree can set it with buffers
# (flow/common/cts_post.tcl). Timing and sign-off read the models as written.
TREE_VIEWS_EXTRA_PS := 100
TREE_VIEWS := $(foreach part,$(PARTITIONS),$(foreach corner,slow fast,$(BSAR_BUILD)/bsar_top/tree_views/$(part)_$(corner).lib))

define tree_view_rule
$(BSAR_BUILD)/bsar_top/tree_views/$(1)_$(2).lib: $(BSAR_BUILD)/$(1)/views/$(1)_$(2).lib $(BSAR_FLOW)/common/tree_insertion.py
	mkdir -p $$(@D)
	python3 $(BSAR_FLOW)/common/tree_insertion.py $$< $$@ $(TREE_VIEWS_EXTRA_PS)
endef
$(foreach part,$(PARTITIONS),$(foreach corner,slow fast,$(eval $(call tree_view_rule,$(part),$(corner)))))
FLOORPLAN_MODELS_bsar_top = $(foreach part,$(PARTITIONS),$(foreach corner,slow typical fast,$(BSAR_BUILD)/$(part)/views/$(part)_$(corner).lib)) \
  $(foreach part,$(PARTITIONS),$(foreach corner,slow fast,$(BSAR_BUILD)/$(part)/views/$(part)_$(corner)_clock.txt))

# Timing of a stage in the functional and shift modes at both corners, one session each
define time_layout
	for mode in func bist shift; do for corner in slow fast; do \
	  env $($(1)_LAYOUT_ENV) BSAR_STAGE=$(2) BSAR_MODE=$$mode BSAR_CORNER=$$corner \
	    BSAR_MODE_SDC=$(BSAR_ROOT)/constraints/$(1)/$$mode.sdc $(PNR_RUN) $(BSAR_FLOW)/common/time_layout.tcl \
	    > $($(1)_DIR)/time_$(2)_$${mode}_$$corner.log 2>&1 \
	    || { rm -f $@; tail -20 $($(1)_DIR)/time_$(2)_$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

# Repair margins of the routed top's own repair session (ps)
# The top's output ports to the NPU (credit_*) ended 2.9 ps above their budget with no setup margin
# (run T3), which sign-off's own extraction could take. Hold keeps the flow's 10 ps (cts.mk).
ROUTE_SETUP_MARGIN_PS := 15
ROUTE_HOLD_MARGIN_PS := 10
# Sessions of that repair: corner (slow, fast or both), whether hold is left alone (1), and the
# hold margin (ps, default ROUTE_HOLD_MARGIN_PS). A last setup pass at SS sized the shim input
# buffers up and left hold -2.5 ps at FF (run T12); a hold pass at FF after it, which cannot see SS,
# put delay cells on inputs of the ingress and left setup -49.4 ps (10 ps margin, T13) and -13.6 ps
# (no margin, T14). The last pass therefore loads both corners and mends hold at no margin where
# setup allows. At a margin of 0 it also pads hold that meets narrowly, against coupling and
# variation that no limit asks for (309 buffers on layout T25, whose block outputs then ended
# 3.3 ps above their setup budget); a margin just under 0 leaves that out.
ROUTE_REPAIR_PASSES := slow:1 fast:0 slow:1 both:0:-0.01

# Largest setup miss at global route that detailed routing may start from (ps)
GRT_SETUP_LIMIT_PS ?= -20
# The top had a limit of its own (-140 ps) while its global-route timing took the wires by the
# platform's layer values and read 22 to 135 ps below the routed repair's result (runs T4 to T19).
# Priced by the extraction rules it read +31.3 against +32.7 ps routed before any repair on layout
# T22, and +8.8 against +33.5 ps on the first top at the frozen outline (run G1). What stays is
# pessimistic: global route lays the long channel nets of the register chain on M2, where detailed
# routing takes M4 and M6, and such a path read 25 ps below routing (G1) and -32.7 ps on layout
# T28, whose routed repair sizes its buffers. The top may start detailed routing 40 ps short.
GRT_SETUP_LIMIT_PS_bsar_top := -40

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Scan shift simulation of each routed level, the top with its partitions
SCAN_SHIFT = python3 $(BSAR_ROOT)/scripts/scan_shift.py
FINAL_NETLIST = $(BSAR_BUILD)/$(1)/results/asap7/$(1)/base/6_final.v

.PHONY: $(addprefix scan-,$(LEVELS))

$(addprefix scan-,$(PARTITIONS)): scan-%: final-%
	$(SCAN_SHIFT) $* --netlist $(call FINAL_NETLIST,$*) --chains $(BSAR_BUILD)/$*/scan_chains.txt \
	  --work $(BSAR_BUILD)/$*/scan_shift

scan-bsar_top: final-bsar_top
	$(SCAN_SHIFT) bsar_top $(foreach level,bsar_top $(PARTITIONS),--netlist $(call FINAL_NETLIST,$(level)) \
	  --chains $(BSAR_BUILD)/$(level)/scan_chains.txt) --work $(BSAR_BUILD)/bsar_top/scan_shift
