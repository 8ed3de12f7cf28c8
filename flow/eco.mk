# Release 1.1: the ECO on the routed release 1.0 levels
# No longer part of the build: the Makefile does not include this file, since rtl/ now holds the
# patched RTL and the layout is built again from it. It runs as written at release 1.1's commit
# (README, Releases).
# The patches of eco/ are applied to a copy of the sources in the build folder, and every ECO step
# reads that copy. The frozen levels are the flow's own results (flow.mk), which make rebuilds from
# the unchanged RTL. Targets: eco-final (every ECO'd level to GDS and views), eco-scan, eco-checks.

ECO_BUILD := $(BSAR_BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(BSAR_ROOT)/eco/*.patch))
ECO_COPY := Makefile rtl tb tests scripts tools flow constraints designs signoff
ECO_RTL_FILES = $(ECO_SRC)/rtl/bsar_pkg.sv $(filter-out %/bsar_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
  fakeram7_256x32.lef fakeregfile_64x64.lef)
ECO_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,R L SL,$(wildcard $(addprefix $(ECO_LIBERTY_DIR)/asap7sc7p5t_,$(addsuffix _$(vt)VT_SS_nldm_*.lib.gz,INVBUF SIMPLE AO OA))) \
  $(ECO_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

.PHONY: eco-sources eco-final eco-scan eco-checks $(addprefix eco-final-,$(LEVELS)) $(addprefix eco-scan-,$(LEVELS))

# Sources
# The copy leaves out the sign-off configurations of releases 1.1 and 1.2, whose paths count from the project, and
# its build folder is the ECO's, so that the checks find the ECO'd levels where they look for a
# level's results.
eco-sources: $(ECO_SRC)/applied

$(ECO_BUILD)/stamps/sources.sha: FORCE
	$(call write_stamp,$(addprefix $(BSAR_ROOT)/,$(shell cd $(BSAR_ROOT) && find $(ECO_COPY) -type f | sort)) $(ECO_PATCHES),eco sources)

$(ECO_SRC)/applied: $(ECO_BUILD)/stamps/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(BSAR_ROOT) && cp -r $(ECO_COPY) $(ECO_SRC)/
	rm -f $(ECO_SRC)/signoff/*_eco.toml $(ECO_SRC)/signoff/*_spare.toml
	ln -s $(ECO_BUILD) $(ECO_SRC)/build
	for patch in $(ECO_PATCHES); do \
	  echo "eco: $$(head -1 $$patch)"; \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

define eco_level_rules
$(1)_ECO_DIR := $(ECO_BUILD)/$(1)
$(1)_ECO_NETLIST := $$($(1)_ECO_DIR)/synth/$(1).v
$(1)_ECO_RESULTS := $$($(1)_ECO_DIR)/results/asap7/$(1)/base
$(1)_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BSAR_FLOW)/$(1)/config.mk WORK_HOME=$$($(1)_ECO_DIR) \
  BSAR_ROOT=$(BSAR_ROOT) BSAR_FLOW=$(BSAR_FLOW) BSAR_BUILD=$(ECO_BUILD) \
  BSAR_NETLIST=$$($(1)_ECO_NETLIST) BSAR_SDC=$$($(1)_FLOW_SDC) BSAR_FLOW_SDC=$$($(1)_FLOW_SDC) \
  BSAR_CONSTRAINTS=$(BSAR_ROOT)/constraints/$(1) BSAR_ESTIMATE_HOOK=$(PNR_ESTIMATE_HOOK) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(FLOW_TOOL_VARS)
$(1)_ECO_ENV = BSAR_LEVEL=$(1) BSAR_BUILD=$(ECO_BUILD) BSAR_FLOW=$(BSAR_FLOW) BSAR_RESULTS=$$($(1)_ECO_RESULTS) \
  BSAR_REPORTS=$$($(1)_ECO_DIR)/reports BSAR_FLOW_SDC=$$($(1)_FLOW_SDC) FLOW_HOME=$(FLOW_HOME) \
  BSAR_ESTIMATE_HOOK=$(PNR_ESTIMATE_HOOK)

# Synthesis of the patched RTL, as the frozen level was synthesized
$$($(1)_ECO_DIR)/stamps/synth.sha: $(ECO_SRC)/applied FORCE
	$$(call write_stamp,$$(ECO_RTL_FILES) $$(SDC_$(1)) $(SYNTH_SCRIPT) $(BSAR_ROOT)/tools/tools.mk,$(1) $$(BLACKBOXES_$(1)))

$$($(1)_ECO_NETLIST): $$($(1)_ECO_DIR)/stamps/synth.sha
	rm -rf $$(@D)
	mkdir -p $$(@D)
	env $(SYNTH_ENV) FLOW_HOME=$(FLOW_HOME) BSAR_TOP=$(1) BSAR_RTL='$$(ECO_RTL_FILES)' \
	  BSAR_SDC=$$(SDC_$(1)) BSAR_SDC_DIR=$(SDC_LIBRARY) BSAR_BLACKBOXES='$$(BLACKBOXES_$(1))' \
	  BSAR_OUT=$$(@D) $(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $$(@D)/synth.log | tee $$(@D)/summary.txt

# The fan-in cones that the patch changed, as edits of the routed database
$$($(1)_ECO_DIR)/eco_edits.tcl: $$($(1)_ECO_NETLIST) $$($(1)_NETLIST) $(BSAR_ROOT)/scripts/eco_cones.py
	python3 $(BSAR_ROOT)/scripts/eco_cones.py --old $$($(1)_NETLIST) --new $$($(1)_ECO_NETLIST) --top $(1) \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --tcl $$@.new --summary $$($(1)_ECO_DIR)/eco_cones.txt
	mv $$@.new $$@

# Final layout, timing, picture and views of the ECO'd level
$$($(1)_ECO_DIR)/final.def: $$($(1)_ECO_RESULTS)/5_route.odb
	$$($(1)_ECO_ORFS) do-finish
	cp $$($(1)_ECO_RESULTS)/6_final.def $$@
	env BSAR_LEVEL=$(1) BSAR_BUILD=$(ECO_BUILD) BSAR_DEF=$$@ BSAR_IMAGE=$$($(1)_ECO_DIR)/final.png FLOW_HOME=$(FLOW_HOME) \
	  $(IMAGE_RUN) $(BSAR_FLOW)/common/picture.tcl > $$($(1)_ECO_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $$($(1)_ECO_DIR)/picture_final.log; exit 1; }

$$($(1)_ECO_DIR)/final.gds: $$($(1)_ECO_DIR)/final.def
	$$($(1)_ECO_ORFS) do-gds
	cp $$($(1)_ECO_RESULTS)/6_final.gds $$@

$$($(1)_ECO_DIR)/reports/final_timing.txt: $$($(1)_ECO_DIR)/final.def $(BSAR_FLOW)/common/time_layout.tcl
	for mode in func bist shift; do for corner in slow fast; do \
	  env $$($(1)_ECO_ENV) BSAR_STAGE=final BSAR_MODE=$$$$mode BSAR_CORNER=$$$$corner \
	    BSAR_MODE_SDC=$(BSAR_ROOT)/constraints/$(1)/$$$$mode.sdc $(PNR_RUN) $(BSAR_FLOW)/common/time_layout.tcl \
	    > $$($(1)_ECO_DIR)/time_final_$$$${mode}_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_ECO_DIR)/time_final_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	cat $$(@D)/final_*_summary.txt > $$@

eco-final-$(1): $$($(1)_ECO_DIR)/final.gds $$($(1)_ECO_DIR)/reports/final_timing.txt
endef

$(foreach level,$(LEVELS),$(eval $(call eco_level_rules,$(level))))

# Partitions: the ECO stage on the routed release database, then views
define eco_partition_rules
$$($(1)_ECO_RESULTS)/5_route.odb: $$($(1)_ECO_DIR)/eco_edits.tcl $(BSAR_BUILD)/$(1)/final.gds \
  $(BSAR_FLOW)/eco/eco_level.tcl $$($(1)_FLOW_SDC)
	rm -rf $$($(1)_ECO_DIR)/results $$($(1)_ECO_DIR)/logs $$($(1)_ECO_DIR)/reports
	mkdir -p $$($(1)_ECO_RESULTS)
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_ECO_RESULTS)/0_eco_start.odb
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/0_eco_start.sdc
	$$($(1)_ECO_ORFS) run RUN_SCRIPT=$(BSAR_FLOW)/eco/eco_level.tcl RUN_LOG_NAME_STEM=eco \
	  BSAR_ECO_EDITS=$$($(1)_ECO_DIR)/eco_edits.tcl BSAR_ECO_CHAINS=$(BSAR_BUILD)/$(1)/scan_chains.txt \
	  BSAR_ECO_CHAINS_OUT=$$($(1)_ECO_DIR)/scan_chains.txt BSAR_ECO_RECORD=$$($(1)_ECO_DIR)/eco_record.txt \
	  > $$($(1)_ECO_DIR)/eco.log 2>&1
	@grep -E '^ECO' $$($(1)_ECO_DIR)/eco.log
	@test -f $$@ || { grep -E 'ERROR|Error' $$($(1)_ECO_DIR)/eco.log | head; tail -20 $$($(1)_ECO_DIR)/eco.log; exit 1; }

eco-final-$(1): $(ECO_BUILD)/$(1)/views/$(1).lef

$(ECO_BUILD)/$(1)/views/$(1).lef: $$($(1)_ECO_DIR)/final.def $$($(1)_ECO_DIR)/final.gds $$($(1)_VIEW_SDC) \
  $(BSAR_FLOW)/common/views.tcl $(BSAR_FLOW)/common/abstract_pins.py
	for corner in slow typical fast; do \
	  env BSAR_LEVEL=$(1) BSAR_CORNER=$$$$corner BSAR_RESULTS=$$($(1)_ECO_RESULTS) BSAR_VIEWS=$$(@D) \
	    BSAR_SDC=$$($(1)_VIEW_SDC) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_RUN) $(BSAR_FLOW)/common/views.tcl > $$($(1)_ECO_DIR)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_ECO_DIR)/views_$$$$corner.log; exit 1; }; \
	done
	python3 $(BSAR_FLOW)/common/abstract_pins.py $$@ $$($(1)_ECO_DIR)/final.gds
endef

$(foreach part,$(PARTITIONS),$(eval $(call eco_partition_rules,$(part))))

# Top
# No partition port changes, so the top keeps its netlist, placement and tree, and takes the
# partitions' new layouts and views. Its patched synthesis must equal the frozen one, and each
# partition's new abstract the frozen one outside its obstructions (pins, outline and site); otherwise
# the top would need a functional ECO of its own and this stage stops. The obstructions follow the
# partitions' own wires, which the ECO routed again inside them, so the top nets that touch a new
# obstruction are routed again (flow/eco/eco_top.tcl).
ECO_LEF_PINS = awk '/^ *OBS/ {skip = 1} skip && /^ *END *$$/ {skip = 0; next} !skip' $(1)
ECO_TREE_VIEWS := $(foreach part,$(PARTITIONS),$(foreach corner,slow fast,$(ECO_BUILD)/bsar_top/tree_views/$(part)_$(corner).lib))

define eco_tree_view_rule
$(ECO_BUILD)/bsar_top/tree_views/$(1)_$(2).lib: $(ECO_BUILD)/$(1)/views/$(1).lef $(BSAR_FLOW)/common/tree_insertion.py
	mkdir -p $$(@D)
	python3 $(BSAR_FLOW)/common/tree_insertion.py $(ECO_BUILD)/$(1)/views/$(1)_$(2).lib $$@ $(TREE_VIEWS_EXTRA_PS)
endef
$(foreach part,$(PARTITIONS),$(foreach corner,slow fast,$(eval $(call eco_tree_view_rule,$(part),$(corner)))))

$(bsar_top_ECO_RESULTS)/5_route.odb: $(bsar_top_ECO_NETLIST) $(BSAR_BUILD)/bsar_top/final.gds $(ECO_TREE_VIEWS) \
  $(foreach part,$(PARTITIONS),$(ECO_BUILD)/$(part)/views/$(part).lef) \
  $(BSAR_FLOW)/eco/eco_top.tcl $(BSAR_ROOT)/scripts/eco_top_conflicts.py
	cmp $(bsar_top_NETLIST) $(bsar_top_ECO_NETLIST)
	for part in $(PARTITIONS); do \
	  $(call ECO_LEF_PINS,$(BSAR_BUILD)/$$part/views/$$part.lef) > $(ECO_BUILD)/$$part/views/frozen_pins.lef; \
	  $(call ECO_LEF_PINS,$(ECO_BUILD)/$$part/views/$$part.lef) > $(ECO_BUILD)/$$part/views/eco_pins.lef; \
	  cmp $(ECO_BUILD)/$$part/views/frozen_pins.lef $(ECO_BUILD)/$$part/views/eco_pins.lef || exit 1; \
	done
	rm -rf $(bsar_top_ECO_DIR)/results $(bsar_top_ECO_DIR)/logs $(bsar_top_ECO_DIR)/reports
	mkdir -p $(bsar_top_ECO_RESULTS) $(bsar_top_ECO_DIR)/reports
	python3 $(BSAR_ROOT)/scripts/eco_top_conflicts.py --def $(BSAR_BUILD)/bsar_top/final.def \
	  $(foreach part,$(PARTITIONS),--partition $(part) $(BSAR_BUILD)/$(part)/views/$(part).lef $(ECO_BUILD)/$(part)/views/$(part).lef) \
	  --tcl $(bsar_top_ECO_DIR)/eco_conflicts.tcl | tee $(bsar_top_ECO_DIR)/eco_conflicts.txt
	cp $(bsar_top_RESULTS)/6_final.odb $(bsar_top_ECO_RESULTS)/0_eco_start.odb
	cp $(bsar_top_RESULTS)/6_final.sdc $(bsar_top_ECO_RESULTS)/0_eco_start.sdc
	cp $(BSAR_BUILD)/bsar_top/scan_chains.txt $(bsar_top_ECO_DIR)/scan_chains.txt
	$(bsar_top_ECO_ORFS) run RUN_SCRIPT=$(BSAR_FLOW)/eco/eco_top.tcl RUN_LOG_NAME_STEM=eco \
	  BSAR_ECO_CONFLICTS=$(bsar_top_ECO_DIR)/eco_conflicts.tcl BSAR_ECO_RECORD=$(bsar_top_ECO_DIR)/eco_record.txt \
	  > $(bsar_top_ECO_DIR)/eco.log 2>&1
	@grep -E '^ECO' $(bsar_top_ECO_DIR)/eco.log
	@test -f $@ || { grep -E 'ERROR|Error' $(bsar_top_ECO_DIR)/eco.log | head; tail -20 $(bsar_top_ECO_DIR)/eco.log; exit 1; }

# Scan shift of each ECO'd level, the top with its partitions
eco-scan: $(addprefix eco-scan-,$(LEVELS))

$(addprefix eco-scan-,$(PARTITIONS)): eco-scan-%: eco-final-%
	python3 $(ECO_SRC)/scripts/scan_shift.py $* --netlist $($*_ECO_RESULTS)/6_final.v \
	  --chains $(ECO_BUILD)/$*/scan_chains.txt --work $(ECO_BUILD)/$*/scan_shift

eco-scan-bsar_top: eco-final-bsar_top
	python3 $(ECO_SRC)/scripts/scan_shift.py bsar_top $(foreach level,bsar_top $(PARTITIONS),--netlist $($(level)_ECO_RESULTS)/6_final.v \
	  --chains $(ECO_BUILD)/$(level)/scan_chains.txt) --work $(ECO_BUILD)/bsar_top/scan_shift

# The project's checks on the ECO'd layouts, run from the patched copy, the unit benches of the
# patched copy, and the stuck-bit case of the BIST on the routed netlists, which the ring must name by
# its macro
eco-checks: eco-final
	@failed=0; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) BSAR_BUILD=$(ECO_BUILD) checks || failed=1; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) BSAR_BUILD=$(ECO_BUILD) unit || failed=1; \
	cd $(ECO_SRC) && BIST_STUCK_BUILD=$(ECO_BUILD)/tests/bist_netlist_stuck \
	  bash tests/cases/bist_netlist_stuck.sh $(ECO_BUILD)/checks/netlists || failed=1; \
	test $$failed -eq 0

eco-final: $(addprefix eco-final-,$(LEVELS))
