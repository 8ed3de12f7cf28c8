# Bhaktapur-SAR: every result is rebuilt from the committed files.
# The tools behind each step are named in tools/ (see tools/README.rst).

BSAR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.DEFAULT_GOAL := all

include $(BSAR_ROOT)/flow/flow.mk

.PHONY: all place unit model ci

# Every level through placement
all: place

place: place-bsar_slice place-bsar_ingress place-bsar_top

# Unit benches of the shared modules and the partitions
unit:
	tb/unit/run.sh

# Protocol models (outside CI)
model:
	$(MAKE) -C model

# Continuous integration
ci:
	bash scripts/ci.sh
