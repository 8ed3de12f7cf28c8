# Bhaktapur-SAR: every result is rebuilt from the committed files.
# The tools behind each step are named in tools/ (see tools/README.rst).

BSAR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.DEFAULT_GOAL := all

include $(BSAR_ROOT)/flow/flow.mk
include $(BSAR_ROOT)/flow/handoff.mk
include $(BSAR_ROOT)/tools/equiv.mk

.PHONY: all place route final scan signoff unit model ci

# Every level through placement
all: place

place: place-bsar_slice place-bsar_ingress place-bsar_top

# Every level routed, then its final layout, partitions first
route: route-bsar_slice route-bsar_ingress route-bsar_top

final: final-bsar_slice final-bsar_ingress final-bsar_top

# Scan shift simulation of every routed level
scan: scan-bsar_slice scan-bsar_ingress scan-bsar_top

# Sign-off: the two partitions side by side and then the top, each into its own folder and with its
# figures written to runs/signoff.csv, then the scan shift simulation and the project's own checks.
# Every step runs even after a failure, and the target fails if any did.
# SIGNOFF_FLAGS=--release holds every level to the release bars as well, with nothing open, and
# compares the figures with those recorded in runs/signoff.csv instead of writing them.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)

signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out build/signoff/$(1)

# $(1): the suffix of the configurations, $(2): the target that runs the scan shift and the checks
define signoff_steps
	@mkdir -p build/signoff; failed=""; jobs=""; \
	for level in $(addsuffix $(1),$(PARTITIONS)); do \
	  $(call signoff_level,$$level) > build/signoff/$$level.log 2>&1 & jobs="$$jobs $$level:$$!"; \
	done; \
	for job in $$jobs; do \
	  wait $${job#*:} || failed="$$failed $${job%%:*}"; cat build/signoff/$${job%%:*}.log; \
	done; \
	$(call signoff_level,bsar_top$(1)) || failed="$$failed bsar_top$(1)"; \
	$(MAKE) $(2) || failed="$$failed scan-or-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and every check passed"
endef

.PHONY: drc-draws

signoff: final
	$(call signoff_steps,,scan checks)

# Two more draws of the design-rule windows at every level, after make signoff
DRC_SEEDS ?= 1 2
drc-draws:
	@failed=""; for seed in $(DRC_SEEDS); do for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level.drc$$seed > build/signoff/$$level.drc$$seed.log 2>&1 || failed="$$failed $$level:$$seed"; \
	  tail -1 build/signoff/$$level.drc$$seed.log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "make drc-draws: failed:$$failed"; exit 1; fi

# Unit benches of the shared modules and the partitions
unit:
	tb/unit/run.sh

# Protocol models (outside CI)
model:
	$(MAKE) -C model

# Continuous integration
ci:
	bash scripts/ci.sh

# Project checks beyond sign-off
# The reset check, the memory read paths, BIST on the netlists, the targets of every level and flat
# timing, each on the latest layout: the routed database where there is one, else the placed one.
# A check that finds no input fails.
CHECKS_DIR := $(BSAR_BUILD)/checks
check_db = $(lastword $(wildcard $($(1)_RESULTS)/3_place.odb $($(1)_RESULTS)/6_final.odb))
check_def = $(or $(lastword $(wildcard $(BSAR_BUILD)/$(1)/placed.def $(BSAR_BUILD)/$(1)/final.def)),$(BSAR_BUILD)/$(1)/final.def)
check_spef = $(if $(filter %/final.def,$(call check_def,$(1))),$($(1)_RESULTS)/6_final.spef)
CHECK_LEVELS = $(foreach level,$(LEVELS),$(if $(call check_db,$(level)),$(level)))

.PHONY: checks check-netlists reset-check reset-loads read-path-check flat-timing bist-netlist $(addprefix targets-,$(LEVELS))

checks:
	@failed=0; \
	for check in reset-check reset-loads read-path-check bist-netlist $(addprefix targets-,$(LEVELS)) flat-timing; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed failed"; \
	test $$failed -eq 0

# Netlists of the latest layouts, without physical cells
check-netlists:
	rm -rf $(CHECKS_DIR)/netlists
	mkdir -p $(CHECKS_DIR)/netlists
	$(foreach level,$(CHECK_LEVELS),env BSAR_DB=$(call check_db,$(level)) \
	  BSAR_NETLIST=$(CHECKS_DIR)/netlists/$(level).v $(PNR_RUN) $(BSAR_ROOT)/scripts/write_netlist.tcl \
	  > $(CHECKS_DIR)/netlists/$(level).log 2>&1 || { tail -20 $(CHECKS_DIR)/netlists/$(level).log; exit 1; };)

# Four-state reset check, on the RTL and with the netlists of the latest layouts
reset-check: check-netlists
	RESET_CHECK_BUILD=$(CHECKS_DIR)/reset_four_state $(BSAR_ROOT)/scripts/reset_four_state.sh
	$(if $(CHECK_LEVELS),RESET_CHECK_BUILD=$(CHECKS_DIR)/reset_four_state_netlist $(BSAR_ROOT)/scripts/reset_four_state.sh \
	  $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/netlists/$(level).v))

# The asynchronous stages of every reset synchronizer into their next stage only, on the synthesized top,
# then the same check on a copy with a planted load
reset-loads: $(bsar_top_NETLIST)
	python3 $(BSAR_ROOT)/scripts/check_reset_loads.py --platform $(FLOW_HOME)/platforms/asap7 $(bsar_top_NETLIST); \
	status=$$?; \
	bash $(BSAR_ROOT)/tests/cases/reset_loads_bad.sh $(bsar_top_NETLIST) $(CHECKS_DIR)/reset_loads_bad || status=1; \
	exit $$status

# Every memory's read data into a single flop, with the partitions' netlists beside the top's
read-path-check: check-netlists
	python3 $(BSAR_ROOT)/scripts/check_read_path.py --platform $(FLOW_HOME)/platforms/asap7 \
	  $(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/netlists/$(level).v)

# March C- over every macro, started from the ring, on the netlists of the latest layouts
BIST_NETLIST_THREADS ?= 3

bist-netlist: check-netlists
	python3 $(BSAR_ROOT)/scripts/bist_netlist.py $(foreach level,$(LEVELS),--netlist $(CHECKS_DIR)/netlists/$(level).v) \
	  --work $(CHECKS_DIR)/bist_netlist --threads $(BIST_NETLIST_THREADS)

# Utilization, channels, SLVT share and memory setup margin of one level
TARGETS_SDC ?=
$(addprefix targets-,$(LEVELS)): targets-%:
	mkdir -p $(CHECKS_DIR)
	env BSAR_LEVEL=$* BSAR_DEF=$(call check_def,$*) $(if $(call check_spef,$*),BSAR_SPEF=$(call check_spef,$*)) \
	  $(if $(TARGETS_SDC),BSAR_SDC=$(TARGETS_SDC)) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) $(BSAR_ROOT)/scripts/measure_targets.tcl > $(CHECKS_DIR)/targets_$*.log 2>&1; \
	status=$$?; \
	grep -E '^(TARGET|memory inputs|cannot read|utilization|cells)' $(CHECKS_DIR)/targets_$*.log || tail -20 $(CHECKS_DIR)/targets_$*.log; \
	exit $$status

# Flat timing across the levels at both corners, after the top's own timing in the same terms
FLAT_PROPAGATED ?= 1
$(foreach level,$(LEVELS),$(eval FLAT_SPEF_$(level) ?= $($(level)_RESULTS)/6_final.spef))
FLAT_INPUTS = $(foreach level,$(LEVELS),BSAR_NETLIST_$(level)=$(CHECKS_DIR)/netlists/$(level).v \
  BSAR_SPEF_$(level)=$(FLAT_SPEF_$(level)))

flat-timing: check-netlists
	@failed=0; \
	for corner in slow fast; do for view in abstract flat; do \
	  log=$(CHECKS_DIR)/flat_timing/$${view}_$$corner.log; \
	  mkdir -p $(CHECKS_DIR)/flat_timing; \
	  env $(FLAT_INPUTS) BSAR_VIEW=$$view BSAR_CORNER=$$corner BSAR_PROPAGATED=$(FLAT_PROPAGATED) \
	    BSAR_OUT=$(CHECKS_DIR)/flat_timing FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_RUN) $(BSAR_ROOT)/scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^(TOP|FLAT|FAIL)' $$log || { tail -20 $$log; failed=$$((failed + 1)); }; \
	done; done; \
	test $$failed -eq 0

# Layout pictures for the documents, scaled down from the final pictures
images: $(foreach level,bsar_slice bsar_ingress bsar_top,doc/images/$(level)_final.png)

doc/images/%_final.png: build/%/final.png
	convert $< -resize 900x -colors 64 -strip $@
