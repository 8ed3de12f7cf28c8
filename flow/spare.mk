# Release 1.2: spare clusters in the base layers of the routed release 1.1 levels
# No longer part of the build: the Makefile does not include this file, since rtl/ now holds the
# patched RTL and the layout is built again from it. It runs as written at release 1.2's commit
# (README, Releases).
# Each level starts from its ECO'd layout (flow/eco.mk). No existing cell moves and no existing wire
# is routed again. Targets: spare-final (every level to GDS and views), spare-scan, spare-checks.

SPARE_BUILD := $(BSAR_BUILD)/spare

# Grid pitch (um) and control logic of each level, by register name prefix
SPARE_PITCH_bsar_slice := 20
SPARE_PITCH_bsar_ingress := 20
SPARE_PITCH_bsar_top := 60
SPARE_GROUPS_bsar_slice := u_regs. u_cfg_node. u_bist. u_refill. u_encoder. u_release. \
  g_bank[0]. g_bank[1]. g_bank[2]. g_bank[3].
SPARE_GROUPS_bsar_ingress := u_node. u_regs. u_bist.u_bank_engine. u_bist.u_map_engine. u_map. u_refund.
SPARE_GROUPS_bsar_top := u_credit_mgr. u_ring_ctrl. u_top_regs. u_bist_ctrl. u_top_init.

# Clear space (um) between a tie wire and a clock wire on M2 and M3, and the band along a
# partition's core edge that takes no spare. The top's own edge band is empty, since no level above
# reads its abstract, and its south channel lies within 3 um of the die's edge.
SPARE_CLOCK_SPACE := 0.036
SPARE_EDGE_BAND_bsar_slice := 3
SPARE_EDGE_BAND_bsar_ingress := 3
SPARE_EDGE_BAND_bsar_top := 0

# Farthest (um) that the legalizer may move a spare from its cluster site, where free sites allow
SPARE_DISPLACEMENT := 8

SPARE_REACH_LIMIT := 65

# The top keeps its wiring: each partition's new abstract must have release 1.1's pins, and no top
# wire may meet an obstruction that the spares added
define SPARE_TOP_VIEW_CHECK
for part in $(PARTITIONS); do \
	  python3 $(BSAR_ROOT)/scripts/lef_pins.py $(ECO_BUILD)/$$part/views/$$part.lef > $(SPARE_BUILD)/$$part/views/frozen_pins.lef || exit 1; \
	  python3 $(BSAR_ROOT)/scripts/lef_pins.py $(SPARE_BUILD)/$$part/views/$$part.lef > $(SPARE_BUILD)/$$part/views/spare_pins.lef || exit 1; \
	  cmp $(SPARE_BUILD)/$$part/views/frozen_pins.lef $(SPARE_BUILD)/$$part/views/spare_pins.lef || exit 1; \
	done
	python3 $(BSAR_ROOT)/scripts/eco_top_conflicts.py --def $(ECO_BUILD)/bsar_top/final.def \
	  $(foreach part,$(PARTITIONS),--partition $(part) $(ECO_BUILD)/$(part)/views/$(part).lef $(SPARE_BUILD)/$(part)/views/$(part).lef) \
	  --exact-vias --tcl $(SPARE_BUILD)/bsar_top/view_conflicts.tcl | tee $(SPARE_BUILD)/bsar_top/view_conflicts.txt
	grep -q '^top nets to route again: 0\b' $(SPARE_BUILD)/bsar_top/view_conflicts.txt
endef
SPARE_TREE_VIEWS := $(foreach part,$(PARTITIONS),$(foreach corner,slow fast,$(SPARE_BUILD)/bsar_top/tree_views/$(part)_$(corner).lib))

.PHONY: spare-final spare-scan spare-checks spare-reach $(addprefix spare-final-,$(LEVELS)) \
  $(addprefix spare-scan-,$(LEVELS)) $(addprefix spare-reach-,$(LEVELS))

define spare_level_rules
$(1)_SPARE_DIR := $(SPARE_BUILD)/$(1)
$(1)_SPARE_RESULTS := $$($(1)_SPARE_DIR)/results/asap7/$(1)/base
$(1)_SPARE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BSAR_FLOW)/$(1)/config.mk WORK_HOME=$$($(1)_SPARE_DIR) \
  BSAR_ROOT=$(BSAR_ROOT) BSAR_FLOW=$(BSAR_FLOW) BSAR_BUILD=$(SPARE_BUILD) \
  BSAR_NETLIST=$$($(1)_ECO_NETLIST) BSAR_SDC=$$($(1)_FLOW_SDC) BSAR_FLOW_SDC=$$($(1)_FLOW_SDC) \
  BSAR_CONSTRAINTS=$(BSAR_ROOT)/constraints/$(1) BSAR_ESTIMATE_HOOK=$(PNR_ESTIMATE_HOOK) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(FLOW_TOOL_VARS)
$(1)_SPARE_ENV = BSAR_LEVEL=$(1) BSAR_BUILD=$(SPARE_BUILD) BSAR_FLOW=$(BSAR_FLOW) BSAR_RESULTS=$$($(1)_SPARE_RESULTS) \
  BSAR_REPORTS=$$($(1)_SPARE_DIR)/reports BSAR_FLOW_SDC=$$($(1)_FLOW_SDC) FLOW_HOME=$(FLOW_HOME) \
  BSAR_ESTIMATE_HOOK=$(PNR_ESTIMATE_HOOK)

# Cluster sites
$$($(1)_SPARE_DIR)/spare_plan.tcl: $(ECO_BUILD)/$(1)/final.def $(BSAR_ROOT)/scripts/spare_plan.py
	mkdir -p $$(@D)
	python3 $(BSAR_ROOT)/scripts/spare_plan.py --def $(ECO_BUILD)/$(1)/final.def $(addprefix --lef ,$(ECO_LEFS)) \
	  --pitch $(SPARE_PITCH_$(1)) $(addprefix --group ,$(SPARE_GROUPS_$(1))) \
	  --tcl $$@.new --summary $$($(1)_SPARE_DIR)/spare_plan.txt
	mv $$@.new $$@

# Placement, tie routing around the held wiring, and the routed database
$$($(1)_SPARE_RESULTS)/5_route.odb: $$($(1)_SPARE_DIR)/spare_plan.tcl $(ECO_BUILD)/$(1)/final.gds \
  $(addprefix $(BSAR_FLOW)/spare/,spare_insert.tcl spare_load.tcl) $(addprefix $(BSAR_ROOT)/scripts/,spare_splice.py lef_pins.py) \
  $$(if $$(filter bsar_top,$(1)),$$(foreach part,$(PARTITIONS),$(SPARE_BUILD)/$$(part)/views/$$(part).lef) $(SPARE_TREE_VIEWS))
	rm -rf $$($(1)_SPARE_DIR)/results $$($(1)_SPARE_DIR)/logs $$($(1)_SPARE_DIR)/reports
	mkdir -p $$($(1)_SPARE_RESULTS) $$($(1)_SPARE_DIR)/reports
	$$(if $$(filter bsar_top,$(1)),$$(SPARE_TOP_VIEW_CHECK))
	cp $$($(1)_ECO_RESULTS)/6_final.sdc $$($(1)_SPARE_RESULTS)/0_spare_start.sdc
	cp $(ECO_BUILD)/$(1)/scan_chains.txt $$($(1)_SPARE_DIR)/scan_chains.txt
	$$($(1)_SPARE_ORFS) run RUN_SCRIPT=$(BSAR_FLOW)/spare/spare_insert.tcl RUN_LOG_NAME_STEM=spare_insert \
	  BSAR_SPARE_START=$(ECO_BUILD)/$(1)/final.def BSAR_SPARE_PLAN=$$($(1)_SPARE_DIR)/spare_plan.tcl \
	  BSAR_SPARE_INSERTED=$$($(1)_SPARE_DIR)/spare_inserted.def BSAR_SPARE_REPORTS=$$($(1)_SPARE_DIR)/reports \
	  BSAR_SPARE_EDGE_BAND=$(SPARE_EDGE_BAND_$(1)) BSAR_SPARE_CLOCK_SPACE=$(SPARE_CLOCK_SPACE) \
	  BSAR_SPARE_DISPLACEMENT=$(SPARE_DISPLACEMENT) \
	  > $$($(1)_SPARE_DIR)/spare_insert.log 2>&1 \
	  || { grep -E 'ERROR|Error' $$($(1)_SPARE_DIR)/spare_insert.log | head; tail -20 $$($(1)_SPARE_DIR)/spare_insert.log; exit 1; }
	@grep -E '^Spare' $$($(1)_SPARE_DIR)/spare_insert.log
	python3 $(BSAR_ROOT)/scripts/spare_splice.py --start $(ECO_BUILD)/$(1)/final.def \
	  --inserted $$($(1)_SPARE_DIR)/spare_inserted.def --out $$($(1)_SPARE_DIR)/spare_spliced.def
	$$($(1)_SPARE_ORFS) run RUN_SCRIPT=$(BSAR_FLOW)/spare/spare_load.tcl RUN_LOG_NAME_STEM=spare_load \
	  BSAR_SPARE_SPLICED=$$($(1)_SPARE_DIR)/spare_spliced.def > $$($(1)_SPARE_DIR)/spare_load.log 2>&1 \
	  || { grep -E 'ERROR|Error' $$($(1)_SPARE_DIR)/spare_load.log | head; tail -20 $$($(1)_SPARE_DIR)/spare_load.log; exit 1; }
	@grep -E '^Spare' $$($(1)_SPARE_DIR)/spare_load.log

# Final layout, timing and picture
$$($(1)_SPARE_DIR)/final.def: $$($(1)_SPARE_RESULTS)/5_route.odb
	$$($(1)_SPARE_ORFS) do-finish
	cp $$($(1)_SPARE_RESULTS)/6_final.def $$@
	env BSAR_LEVEL=$(1) BSAR_BUILD=$(SPARE_BUILD) BSAR_DEF=$$@ BSAR_IMAGE=$$($(1)_SPARE_DIR)/final.png FLOW_HOME=$(FLOW_HOME) \
	  $(IMAGE_RUN) $(BSAR_FLOW)/common/picture.tcl > $$($(1)_SPARE_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $$($(1)_SPARE_DIR)/picture_final.log; exit 1; }

$$($(1)_SPARE_DIR)/final.gds: $$($(1)_SPARE_DIR)/final.def
	$$($(1)_SPARE_ORFS) do-gds
	cp $$($(1)_SPARE_RESULTS)/6_final.gds $$@

$$($(1)_SPARE_DIR)/reports/final_timing.txt: $$($(1)_SPARE_DIR)/final.def $(BSAR_FLOW)/common/time_layout.tcl
	for mode in func bist shift; do for corner in slow fast; do \
	  env $$($(1)_SPARE_ENV) BSAR_STAGE=final BSAR_MODE=$$$$mode BSAR_CORNER=$$$$corner \
	    BSAR_MODE_SDC=$(BSAR_ROOT)/constraints/$(1)/$$$$mode.sdc $(PNR_RUN) $(BSAR_FLOW)/common/time_layout.tcl \
	    > $$($(1)_SPARE_DIR)/time_final_$$$${mode}_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_SPARE_DIR)/time_final_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	cat $$(@D)/final_*_summary.txt > $$@

spare-final-$(1): $$($(1)_SPARE_DIR)/final.gds $$($(1)_SPARE_DIR)/reports/final_timing.txt

# Reach of the spares and their tie-offs on the final layout
spare-reach-$(1): $$($(1)_SPARE_DIR)/final.def
	python3 $(BSAR_ROOT)/scripts/check_spare_reach.py --def $$< $(addprefix --lef ,$(ECO_LEFS)) \
	  $(if $(filter bsar_top,$(1)),$(foreach part,$(PARTITIONS),--lef $(SPARE_BUILD)/$(part)/views/$(part).lef)) \
	  --level $(1) --limit $(SPARE_REACH_LIMIT)
endef

$(foreach level,$(LEVELS),$(eval $(call spare_level_rules,$(level))))

# Partition views
define spare_partition_rules
spare-final-$(1): $(SPARE_BUILD)/$(1)/views/$(1).lef

$(SPARE_BUILD)/$(1)/views/$(1).lef: $$($(1)_SPARE_DIR)/final.def $$($(1)_SPARE_DIR)/final.gds $$($(1)_VIEW_SDC) \
  $(BSAR_FLOW)/common/views.tcl $(BSAR_FLOW)/common/abstract_pins.py
	for corner in slow typical fast; do \
	  env BSAR_LEVEL=$(1) BSAR_CORNER=$$$$corner BSAR_RESULTS=$$($(1)_SPARE_RESULTS) BSAR_VIEWS=$$(@D) \
	    BSAR_SDC=$$($(1)_VIEW_SDC) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_RUN) $(BSAR_FLOW)/common/views.tcl > $$($(1)_SPARE_DIR)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_SPARE_DIR)/views_$$$$corner.log; exit 1; }; \
	done
	python3 $(BSAR_FLOW)/common/abstract_pins.py $$@ $$($(1)_SPARE_DIR)/final.gds
endef

$(foreach part,$(PARTITIONS),$(eval $(call spare_partition_rules,$(part))))

define spare_tree_view_rule
$(SPARE_BUILD)/bsar_top/tree_views/$(1)_$(2).lib: $(SPARE_BUILD)/$(1)/views/$(1).lef $(BSAR_FLOW)/common/tree_insertion.py
	mkdir -p $$(@D)
	python3 $(BSAR_FLOW)/common/tree_insertion.py $(SPARE_BUILD)/$(1)/views/$(1)_$(2).lib $$@ $(TREE_VIEWS_EXTRA_PS)
endef
$(foreach part,$(PARTITIONS),$(foreach corner,slow fast,$(eval $(call spare_tree_view_rule,$(part),$(corner)))))

# Scan shift of each level, the top with its partitions
spare-scan: $(addprefix spare-scan-,$(LEVELS))

$(addprefix spare-scan-,$(PARTITIONS)): spare-scan-%: spare-final-%
	python3 $(ECO_SRC)/scripts/scan_shift.py $* --netlist $($*_SPARE_RESULTS)/6_final.v \
	  --chains $(SPARE_BUILD)/$*/scan_chains.txt --work $(SPARE_BUILD)/$*/scan_shift

spare-scan-bsar_top: spare-final-bsar_top
	python3 $(ECO_SRC)/scripts/scan_shift.py bsar_top $(foreach level,bsar_top $(PARTITIONS),--netlist $($(level)_SPARE_RESULTS)/6_final.v \
	  --chains $(SPARE_BUILD)/$(level)/scan_chains.txt) --work $(SPARE_BUILD)/bsar_top/scan_shift

spare-reach: $(addprefix spare-reach-,$(LEVELS))

# The project's checks on the spare layouts, run from release 1.1's patched copy, and the reach
# check seen to fail on the top without one of its clusters
spare-checks: spare-final
	@failed=0; \
	$(MAKE) --no-print-directory spare-reach || failed=1; \
	bash $(BSAR_ROOT)/tests/cases/spare_reach_layout_bad.sh $(SPARE_BUILD)/bsar_top/final.def \
	  $(SPARE_BUILD)/tests/spare_reach_layout_bad || failed=1; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) BSAR_BUILD=$(SPARE_BUILD) checks || failed=1; \
	cd $(ECO_SRC) && BIST_STUCK_BUILD=$(SPARE_BUILD)/tests/bist_netlist_stuck \
	  bash tests/cases/bist_netlist_stuck.sh $(SPARE_BUILD)/checks/netlists || failed=1; \
	test $$failed -eq 0

spare-final: $(addprefix spare-final-,$(LEVELS))

# Spare maps of release 1.2: spares red, their ties orange, other cells grey, macros and partitions blue
SPARE_MAP_LEFS = $(ECO_LEFS) $(foreach part,$(PARTITIONS),$(SPARE_BUILD)/$(part)/views/$(part).lef)
spare-images: $(foreach level,bsar_slice bsar_top,doc/images/$(level)_spare_map.png)

doc/images/%_spare_map.png: build/spare/%/final.def $(BSAR_ROOT)/scripts/spare_map.py
	$(PYTHON_EXE) $(BSAR_ROOT)/scripts/spare_map.py --def $< $(addprefix --lef ,$(SPARE_MAP_LEFS)) --png $@.full.png
	convert $@.full.png -resize 900x -colors 64 -strip $@
	rm -f $@.full.png
