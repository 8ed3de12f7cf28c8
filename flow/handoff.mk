# Hand-off of the routed levels to chip integration, after make final

HANDOFF_OUT ?= $(BSAR_BUILD)/handoff
HANDOFF_BUILD ?= $(BSAR_BUILD)
HANDOFF_RUN ?= unnamed
HANDOFF_PINS := $(BSAR_ROOT)/handoff
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_SOURCES = $(HANDOFF_WORK)/sources.txt
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func bist shift
PIN_ORDERS := npu_north_pins shim_south_pins

# The views are read back by the open OpenROAD, as the neighbours' own tools will read them
HANDOFF_READ = openroad -exit -no_init -no_splash -threads $(TOOL_THREADS)

level_results = $(HANDOFF_BUILD)/$(1)/results/asap7/$(1)/base
HANDOFF_MEMORY_LIBS = $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

# Inputs
# The layout is only read here, so no rule depends on the flow's own rules: those would rewrite
# their stamps in BSAR_BUILD and could start a layout stage.
HANDOFF_INPUTS = $(foreach level,$(LEVELS),$(HANDOFF_BUILD)/$(level)/final.gds \
    $(addprefix $(call level_results,$(level))/,6_final.odb 6_final.v 6_final.spef) \
    $(HANDOFF_BUILD)/$(level)/scan_chains.txt \
    $(foreach mode,$(HANDOFF_MODES),$(BSAR_ROOT)/constraints/$(level)/$(mode).sdc)) \
  $(HANDOFF_BUILD)/bsar_top/final.def \
  $(foreach part,$(PARTITIONS),$(HANDOFF_BUILD)/$(part)/views/$(part).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(part)/views/$(part)_$(corner).lib))

# Files copied as they are, each as SOURCE:TARGET
HANDOFF_COPIES = $(foreach level,$(LEVELS),\
    $(call level_results,$(level))/6_final.v:$(HANDOFF_OUT)/$(level)/$(level).v \
    $(HANDOFF_BUILD)/$(level)/scan_chains.txt:$(HANDOFF_OUT)/$(level)/$(level)_scan_chains.txt \
    $(foreach corner,$(HANDOFF_CORNERS),\
      $(call level_results,$(level))/6_final.spef:$(HANDOFF_OUT)/$(level)/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),\
      $(BSAR_ROOT)/constraints/$(level)/$(mode).sdc:$(HANDOFF_OUT)/$(level)/$(level)_$(mode).sdc)) \
  $(foreach part,$(PARTITIONS),\
    $(HANDOFF_BUILD)/$(part)/final.gds:$(HANDOFF_OUT)/$(part)/$(part).gds \
    $(HANDOFF_BUILD)/$(part)/views/$(part).lef:$(HANDOFF_OUT)/$(part)/$(part).lef \
    $(foreach corner,$(HANDOFF_CORNERS),\
      $(HANDOFF_BUILD)/$(part)/views/$(part)_$(corner).lib:$(HANDOFF_OUT)/$(part)/$(part)_$(corner).lib))

# Source of a file written here, for the manifest
handoff_source = printf '%s\t%s\n' $(1) $(2) >> $(HANDOFF_SOURCES)

.PHONY: handoff handoff-start handoff-pins handoff-pin-check handoff-levels handoff-top handoff-check handoff-pin-orders

handoff: handoff-check
	python3 $(BSAR_ROOT)/scripts/handoff_manifest.py $(HANDOFF_OUT) '$(HANDOFF_RUN)' $(HANDOFF_SOURCES) \
	  $(HANDOFF_MEMORY_LIBS)
	@echo "make handoff: $(HANDOFF_OUT) written and checked"

# Fresh folders, and every input present
handoff-start:
	@missing=""; for file in $(HANDOFF_INPUTS); do [ -r $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "make handoff: missing inputs (run make final first):$$missing"; exit 1; fi
	rm -rf $(addprefix $(HANDOFF_OUT)/,$(LEVELS) pins work logs MANIFEST.csv)
	mkdir -p $(addprefix $(HANDOFF_OUT)/,$(LEVELS) pins work logs)
	: > $(HANDOFF_SOURCES)

# Pin orders from the routed top, which must equal the committed ones
# The first line names the input DEF, whose path differs between build folders, so it is left
# out of the comparison. handoff-pin-check runs this step alone, with no other input.
define handoff_pin_check
	mkdir -p $(HANDOFF_OUT)/pins $(HANDOFF_WORK)
	python3 $(BSAR_ROOT)/scripts/pin_order.py $(HANDOFF_BUILD)/bsar_top/final.def $(HANDOFF_OUT)/pins
	@differ=""; for stem in $(PIN_ORDERS); do for suffix in csv tcl; do \
	  generated=$(HANDOFF_OUT)/pins/$$stem.$$suffix; committed=$(HANDOFF_PINS)/$$stem.$$suffix; \
	  $(call handoff_source,$$generated,$(HANDOFF_BUILD)/bsar_top/final.def); \
	  if [ ! -r $$committed ]; then differ="$$differ $$stem.$$suffix(not committed)"; continue; fi; \
	  tail -n +2 $$committed > $(HANDOFF_WORK)/committed.txt; tail -n +2 $$generated > $(HANDOFF_WORK)/generated.txt; \
	  if ! cmp -s $(HANDOFF_WORK)/committed.txt $(HANDOFF_WORK)/generated.txt; then \
	    differ="$$differ $$stem.$$suffix"; diff $(HANDOFF_WORK)/committed.txt $(HANDOFF_WORK)/generated.txt | head -6; fi; \
	done; done; \
	if [ -n "$$differ" ]; then \
	  echo "make handoff: the routed top's pin orders differ from those in $(HANDOFF_PINS):$$differ"; \
	  echo "make handoff: for a new layout, write them with make handoff-pin-orders and commit them"; exit 1; fi
	@echo "make handoff: the pin orders equal the committed ones"
endef

handoff-pins: handoff-start
	$(handoff_pin_check)

handoff-pin-check:
	$(handoff_pin_check)

# Committed pin orders, rewritten from the routed top
handoff-pin-orders:
	python3 $(BSAR_ROOT)/scripts/pin_order.py $(HANDOFF_BUILD)/bsar_top/final.def $(HANDOFF_PINS)

# Netlists, SPEF and constraints of every level, and the partitions' GDS and views, copied
handoff-levels: handoff-pins
	@for pair in $(HANDOFF_COPIES); do \
	  source=$${pair%%:*}; target=$${pair#*:}; \
	  cp $$source $$target || exit 1; \
	  $(call handoff_source,$$target,$$source); \
	done
	@echo "make handoff: $(words $(HANDOFF_COPIES)) files copied"

# The top's GDS with the partitions' layouts in it, and its abstract and models from the routed
# top, one corner a session, from its functional constraints without input driving cells
handoff-top: handoff-levels
	python3 $(BSAR_ROOT)/scripts/handoff_gds.py $(HANDOFF_BUILD)/bsar_top/final.gds $(HANDOFF_OUT)/bsar_top/bsar_top.gds \
	  $(foreach part,$(PARTITIONS),$(HANDOFF_BUILD)/$(part)/final.gds)
	$(call handoff_source,$(HANDOFF_OUT)/bsar_top/bsar_top.gds,$(HANDOFF_BUILD)/bsar_top/final.gds)
	grep -v '^set_driving_cell ' $(BSAR_ROOT)/constraints/bsar_top/func.sdc > $(HANDOFF_WORK)/bsar_top_views.sdc
	test $$(($$(wc -l < $(BSAR_ROOT)/constraints/bsar_top/func.sdc) - $$(wc -l < $(HANDOFF_WORK)/bsar_top_views.sdc))) -eq 1 \
	  || { echo "constraints/bsar_top/func.sdc: no single set_driving_cell to leave out"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_OUT)/logs/views_bsar_top_$$corner.log; \
	  env BSAR_CORNER=$$corner BSAR_BUILD=$(HANDOFF_BUILD) BSAR_RESULTS=$(call level_results,bsar_top) \
	    BSAR_SPEF=$(HANDOFF_OUT)/bsar_top/bsar_top_$$corner.spef BSAR_SDC=$(HANDOFF_WORK)/bsar_top_views.sdc \
	    HANDOFF_LEVEL_DIR=$(HANDOFF_OUT)/bsar_top FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_RUN) $(BSAR_FLOW)/common/handoff_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -E '^(abstract|setup_wns|hold_wns)' $$log; \
	  $(call handoff_source,$(HANDOFF_OUT)/bsar_top/bsar_top_$$corner.lib,"handoff_views.tcl on $(call level_results,bsar_top)/6_final.odb in func mode without input drivers"); \
	done
	python3 $(BSAR_FLOW)/common/abstract_pins.py $(HANDOFF_OUT)/bsar_top/bsar_top.lef $(HANDOFF_OUT)/bsar_top/bsar_top.gds
	$(call handoff_source,$(HANDOFF_OUT)/bsar_top/bsar_top.lef,"handoff_views.tcl and abstract_pins.py on $(call level_results,bsar_top)/6_final.odb")

# Every file read back: abstracts and models, netlists linked with their SPEF at each corner and
# each mode's constraints, and the pin orders placed by a stand-in neighbour
HANDOFF_SESSIONS := $(foreach corner,$(HANDOFF_CORNERS),$(corner):func) typical:bist typical:shift

handoff-check: handoff-top
	@failed=0; \
	for level in $(LEVELS); do \
	  log=$(HANDOFF_OUT)/logs/check_views_$$level.log; \
	  env BSAR_LEVEL=$$level HANDOFF_LEVEL_DIR=$(HANDOFF_OUT)/$$level FLOW_HOME=$(FLOW_HOME) \
	    $(HANDOFF_READ) $(BSAR_FLOW)/common/handoff_check_views.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^(PASS|FAIL)' $$log || { tail -20 $$log; failed=$$((failed + 1)); }; \
	  for session in $(HANDOFF_SESSIONS); do \
	    corner=$${session%:*}; mode=$${session#*:}; \
	    log=$(HANDOFF_OUT)/logs/check_netlist_$${level}_$${corner}_$$mode.log; \
	    env BSAR_LEVEL=$$level BSAR_CORNER=$$corner BSAR_MODE=$$mode HANDOFF_OUT=$(HANDOFF_OUT) FLOW_HOME=$(FLOW_HOME) \
	      $(HANDOFF_READ) $(BSAR_FLOW)/common/handoff_check_netlist.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^(PASS|FAIL)' $$log || { tail -20 $$log; failed=$$((failed + 1)); }; \
	  done; \
	done; \
	for stem in $(PIN_ORDERS); do \
	  log=$(HANDOFF_OUT)/logs/check_$$stem.log; \
	  env BSAR_PINS=$(HANDOFF_OUT)/pins/$$stem HANDOFF_WORK=$(HANDOFF_WORK) FLOW_HOME=$(FLOW_HOME) \
	    $(HANDOFF_READ) $(BSAR_FLOW)/common/handoff_check_pins.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^(PASS|FAIL)' $$log || { tail -20 $$log; failed=$$((failed + 1)); }; \
	done; \
	echo "handoff checks: $$failed failed"; \
	test $$failed -eq 0
