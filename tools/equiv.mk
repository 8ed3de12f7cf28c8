# Equivalence of a level's layout netlist with its RTL: equiv-LEVEL
# gatesyn writes the RTL as a flat reference, laypnr writes the netlist of the placed (or later)
# database, and eqcheck proves the two equal, guided by the stages of the level's synthesis.
# Included by the top Makefile after flow/flow.mk, whose level variables it uses.

EQUIV_REF_RUN := gatesyn ref
EQUIV_RUN := eqcheck
EQUIV_STAGE ?= 3_place
EQUIV_ROOT ?= $(BSAR_BUILD)/checks/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

# Libraries as in synthesis: slow corner, every Vt, memories last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,L R SL,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)

EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
equiv_list = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(patsubst %,'%',$(strip $(1))))]

# Clocks and scan outputs by level
# The top's own chains hold flops of both clocks. Its partitions' scan outputs are wired through
# in the RTL, so only the top's own scan_out_top is tied low there.
EQUIV_CLOCKS_bsar_slice := core_clk
EQUIV_CLOCKS_bsar_ingress := core_clk
EQUIV_CLOCKS_bsar_top := core_clk ring_clk
EQUIV_SCAN_OUT_bsar_slice := scan_out
EQUIV_SCAN_OUT_bsar_ingress := scan_out
EQUIV_SCAN_OUT_bsar_top := scan_out_top

# Netlist under test
# EQUIV_NETLIST replaces the netlist written from the database, for a run on a changed copy.
EQUIV_NETLIST ?=

# Job and run
# Reads past the end of the slice's six-entry region tables give x in the RTL, so an x of the
# reference may take any value. With two clocks the pulse guard is off, since the crossings are
# judged by the sign-off crossing check. The checker refuses a path through a symbolic link and
# inputs in its working folder, so it runs in the physical folder with its inputs in in/, and
# only its exit 0 is a pass.
define equiv_rules
EQUIV_DIR_$(1) = $(EQUIV_ROOT)/$(1)

.PHONY: equiv-$(1)
equiv-$(1): $$($(1)_RESULTS)/$(EQUIV_STAGE).odb
	rm -rf $$(EQUIV_DIR_$(1))
	mkdir -p $$(EQUIV_DIR_$(1))/in

	$(if $(EQUIV_NETLIST),cp $(EQUIV_NETLIST) $$(EQUIV_DIR_$(1))/in/net.v,\
	env BSAR_DB=$$< BSAR_REMOVE_PORTS='$$(EQUIV_SCAN_OUT_$(1))' BSAR_NETLIST=$$(EQUIV_DIR_$(1))/in/net.v \
	  $(PNR_RUN) $(BSAR_ROOT)/scripts/write_netlist.tcl > $$(EQUIV_DIR_$(1))/netlist.log 2>&1 \
	  || { tail -20 $$(EQUIV_DIR_$(1))/netlist.log; exit 1; })

	$(EQUIV_REF_RUN) --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) $$(addprefix --blackbox ,$$(BLACKBOXES_$(1))) \
	  $$(addprefix --remove-port ,$$(EQUIV_SCAN_OUT_$(1))) --findings $$(EQUIV_DIR_$(1))/findings.txt \
	  -o $$(EQUIV_DIR_$(1))/in/ref.v $$(RTL_FILES) > $$(EQUIV_DIR_$(1))/ref.log 2>&1 \
	  || { tail -20 $$(EQUIV_DIR_$(1))/ref.log; exit 1; }
	cp -r $$($(1)_DIR)/synth/stages $$(EQUIV_DIR_$(1))/in/stages

	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $$(call equiv_list,$$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call equiv_list,$$(EQUIV_CLOCKS_$(1)))"; \
	  $$(if $$(word 2,$$(EQUIV_CLOCKS_$(1))),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > $$(EQUIV_DIR_$(1))/job.yaml

	cd -P $$(EQUIV_DIR_$(1)) && { $(EQUIV_RUN) --config job.yaml > run.log 2>&1; echo $$$$? > status; }
	@grep -h 'Verdict' $$(EQUIV_DIR_$(1))/run.log || tail -20 $$(EQUIV_DIR_$(1))/run.log
	@test "$$$$(cat $$(EQUIV_DIR_$(1))/status)" = 0 || { echo "equiv-$(1): exit $$$$(cat $$(EQUIV_DIR_$(1))/status)"; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
