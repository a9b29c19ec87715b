# ==============================================================================
# murphi.mk        model checks of the replay protocol
# ==============================================================================

BUILD        ?= build
MURPHI_BUILD := $(BUILD)/murphi
RUMUR        ?= rumur
MODEL_CC     ?= gcc
MODEL_CFLAGS := -O2 -mcx16

MESSAGES_FLAGS := --deadlock-detection stuck
LOOKUP_FLAGS   := --deadlock-detection stuttering --pack-state off

# One thread searches breadth first in a fixed order, so that a variant gives
# the same shortest trace on every run.
VARIANT_FLAGS  := --threads 1

.PHONY: model model-lines model-tools
.PRECIOUS: $(MURPHI_BUILD)/%.c $(MURPHI_BUILD)/%.bin

model: $(MURPHI_BUILD)/messages.log \
       $(MURPHI_BUILD)/lookup.log \
       $(MURPHI_BUILD)/messages_match_failed.trace \
       $(MURPHI_BUILD)/lookup_match_failed.trace \
       $(MURPHI_BUILD)/lookup_plan_gate.trace \
       $(MURPHI_BUILD)/lookup_plan_gate_stall.trace

model-lines: $(MURPHI_BUILD)/lookup_lines.log \
             $(MURPHI_BUILD)/lookup_lines_bank_release.trace

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

$(MURPHI_BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Variants that must fail
# ------------------------------------------------------------------------------

# Each variant brings back one rule that the models rejected. The sed edits
# are checked, so that a renamed constant cannot turn a variant into a copy of
# the model.

$(MURPHI_BUILD)/messages_match_failed.m: murphi/messages.m | $(MURPHI_BUILD)
	sed -e 's/^\(  MATCH_FAILED *:\) false;/\1 true;/' $< > $@
	grep -q '^  MATCH_FAILED *: true;' $@

$(MURPHI_BUILD)/lookup_match_failed.m: murphi/lookup.m | $(MURPHI_BUILD)
	sed -e 's/^\(  MATCH_FAILED *:\) false;/\1 true;/' $< > $@
	grep -q '^  MATCH_FAILED *: true;' $@

$(MURPHI_BUILD)/lookup_plan_gate.m: murphi/lookup.m | $(MURPHI_BUILD)
	sed -e 's/^\(  MISS_GATE_L2 *:\) true;/\1 false;/' $< > $@
	grep -q '^  MISS_GATE_L2 *: false;' $@

$(MURPHI_BUILD)/lookup_plan_gate_stall.m: murphi/lookup.m | $(MURPHI_BUILD)
	sed -e 's/^\(  MISS_GATE_L2 *:\) true;/\1 false;/' \
	    -e 's/^\(  ARREADY_GATED *:\) false;/\1 true;/' $< > $@
	grep -q '^  MISS_GATE_L2 *: false;' $@
	grep -q '^  ARREADY_GATED *: true;' $@

# ------------------------------------------------------------------------------
# 256-line derivative
# ------------------------------------------------------------------------------

$(MURPHI_BUILD)/lookup_lines.m: murphi/lookup.m | $(MURPHI_BUILD)
	sed -e 's/^\(  HALF_REGISTER *:\) false;/\1 true;/' $< > $@
	grep -q '^  HALF_REGISTER *: true;' $@

# The release waits for a bank read of the last word, which the half
# register never makes.
$(MURPHI_BUILD)/lookup_lines_bank_release.m: murphi/lookup.m | $(MURPHI_BUILD)
	sed -e 's/^\(  HALF_REGISTER *:\) false;/\1 true;/' \
	    -e 's/^\(  RELEASE_AT_READ *:\) false;/\1 true;/' $< > $@
	grep -q '^  HALF_REGISTER *: true;' $@
	grep -q '^  RELEASE_AT_READ *: true;' $@

# ------------------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------------------

$(MURPHI_BUILD)/messages.c: murphi/messages.m | model-tools $(MURPHI_BUILD)
	$(RUMUR) --quiet $(MESSAGES_FLAGS) --output $@ $<

$(MURPHI_BUILD)/messages_%.c: $(MURPHI_BUILD)/messages_%.m | model-tools
	$(RUMUR) --quiet $(MESSAGES_FLAGS) $(VARIANT_FLAGS) --output $@ $<

$(MURPHI_BUILD)/lookup.c: murphi/lookup.m | model-tools $(MURPHI_BUILD)
	$(RUMUR) --quiet $(LOOKUP_FLAGS) --output $@ $<

# The derivative's full run searches on every thread, like the released model.
$(MURPHI_BUILD)/lookup_lines.c: $(MURPHI_BUILD)/lookup_lines.m | model-tools
	$(RUMUR) --quiet $(LOOKUP_FLAGS) --output $@ $<

$(MURPHI_BUILD)/lookup_%.c: $(MURPHI_BUILD)/lookup_%.m | model-tools
	$(RUMUR) --quiet $(LOOKUP_FLAGS) $(VARIANT_FLAGS) --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A model passes only when its verifier exits 0 and reports no error.
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.bin
	$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	@echo "model $*: $$(grep -A2 'State Space Explored' $@ | tail -n 1 | sed 's/^[[:space:]]*//')"

# A variant passes only when its verifier finds the fault that it restores.
$(MURPHI_BUILD)/messages_match_failed.trace: FAULT := FILL_ERROR from a burst requested before
$(MURPHI_BUILD)/lookup_match_failed.trace:   FAULT := FILL_ERROR from a burst requested before
$(MURPHI_BUILD)/lookup_plan_gate.trace:      FAULT := AR handshake while the miss gate is closed
$(MURPHI_BUILD)/lookup_plan_gate_stall.trace: FAULT := parked edges name a live entry
$(MURPHI_BUILD)/lookup_lines_bank_release.trace: FAULT := parked counts match the queue

$(MURPHI_BUILD)/%.trace: $(MURPHI_BUILD)/%.bin
	! $< > $@.run 2>&1
	grep -q '$(FAULT)' $@.run || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@
	@echo "model $*: counterexample found as expected ($(FAULT))"
