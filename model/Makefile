# Reference model, testbench cases and protocol model checks

PYTHON ?= python3
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/model
TIME_LIMIT := 300

MODELS := ring_messages commit_pipeline
ring_messages_RULES := RULE_ADMIT_IDLE RULE_RETRY RULE_POWERUP_RESET RULE_HOLD_QUIESCE
commit_pipeline_RULES := RULE_HOLD_TAG RULE_TAKE_EXCLUSION_OUTPUT RULE_TAKE_EXCLUSION_HEAD RULE_FRESH_ANSWER RULE_TAIL_MOVED RULE_CLOSE_AFTER_GRANT RULE_ADMIT_IDLE
VARIANTS := $(foreach model,$(MODELS),$(foreach rule,$($(model)_RULES),$(model)_no_$(rule)))

.PHONY: check counterexamples selftest cases check-cases clean
.SECONDARY:

check: $(MODELS:%=$(BUILD)/%.pass)

counterexamples: $(VARIANTS:%=$(BUILD)/%.fail)

selftest:
	$(PYTHON) asp_model.py --selftest

cases:
	$(PYTHON) gen_cases.py

check-cases:
	$(PYTHON) gen_cases.py --check

clean:
	rm -rf $(BUILD)

$(BUILD):
	mkdir -p $@

# Murphi to C to verifier

$(BUILD)/%.c: murphi/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --quiet --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --quiet --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -pthread -o $@ $<

# A model passes only when its verifier ends without error inside the time limit

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "model $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(BUILD)/$*.log; echo "FAIL: $* (exit $$?, 124 is the time limit)"; exit 1; }
	@grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -n 1
	@touch $@

# Variants with one rule removed must each end in a counterexample

define variant
$(BUILD)/$(1)_no_$(2).m: murphi/$(1).m | $(BUILD)
	sed 's/^  $(2): 1;/  $(2): 0;/' $$< > $$@
	grep -q '^  $(2): 0;' $$@
endef
$(foreach model,$(MODELS),$(foreach rule,$($(model)_RULES),$(eval $(call variant,$(model),$(rule)))))

$(BUILD)/%.fail: $(BUILD)/%.verifier
	@echo "variant $*"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "error trace for" $(BUILD)/$*.log; then \
	    echo "FAIL: $* shows no counterexample (exit $$status)"; exit 1; fi
	@grep -A2 "error trace for" $(BUILD)/$*.log | tail -n 1
	@touch $@
