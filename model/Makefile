# Murphi models of the credit and reassembly protocol

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300
BUILD ?= $(abspath $(CURDIR)/../build/model)

MODELS := credit_messages credit_pipeline

# Rules as first written, one switch a variant. Each variant must find an error.
credit_messages_SWITCHES := OVERFLOW_REFUNDS_CLIENT OVERFLOW_SETS_LOST DESC_AFTER_RETIRE \
  DROP_RETURNS_FWD_CREDIT CM_CLEARS_ON_INIT
credit_pipeline_SWITCHES := DESC_AFTER_RETIRE RELEASE_KEEPS_INCREMENT CM_ADDS_BOTH_ARRIVALS \
  FWD_CREDIT_COUNTER

VARIANTS := $(foreach model,$(MODELS),$(addprefix $(model)-,$($(model)_SWITCHES)))

.PHONY: all variants clean
.SECONDARY:

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

variants: $(addprefix $(BUILD)/,$(addsuffix .fail,$(VARIANTS)))

$(BUILD):
	mkdir -p $@

# Checker source and binary
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --quiet --output $@ $<

$(BUILD)/%.check: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# A model passes when its checker ends within the limit and reports no error
$(BUILD)/%.pass: $(BUILD)/%.check
	@echo "checking $*"
	@status=0; start=$$(date +%s); timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	echo "$$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//') ($$(( $$(date +%s) - start )) s wall)"; \
	if [ $$status -eq 124 ]; then echo "$*: not finished within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A3 "error trace for" $(BUILD)/$*.log | head -4; echo "$*: failed, see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

# A variant is the model with one switch set false. It fails unless its checker
# reports an error within the limit.
define variant
$(BUILD)/$(1)-$(2).m: $(1).m | $(BUILD)
	sed 's/^  $(2) : true;/  $(2) : false;/' $$< > $$@
	grep -q '^  $(2) : false;' $$@
endef
$(foreach model,$(MODELS),$(foreach switch,$($(model)_SWITCHES),$(eval $(call variant,$(model),$(switch)))))

$(BUILD)/%.fail: $(BUILD)/%.check
	@echo "checking variant $*"
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no error found within $(LIMIT) s"; exit 1; fi; \
	if ! grep -q "error trace for" $(BUILD)/$*.log; then echo "$*: no error found"; exit 1; fi; \
	grep -A2 "error trace for" $(BUILD)/$*.log | tail -1
	@touch $@

clean:
	rm -rf $(BUILD)
