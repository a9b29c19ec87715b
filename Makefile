# ==============================================================================
# Makefile        build, test and sign-off of sddmm_engine
# ==============================================================================

BUILD   ?= build
DESIGN  := sddmm_engine
SIGNOFF := signoff/$(DESIGN).toml
PYTHON  ?= python3

.PHONY: all test ci ci-signoff ci-early model-test unit clean

all: final

include tools/tools.mk
include murphi/murphi.mk
include tb/tb.mk
include flow/flow.mk
include scripts/checks.mk
include tests/unit/control/unit.mk
include tests/unit/datapath/unit.mk
include tests/unit/interface/unit.mk

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

unit: unit-datapath unit-interface unit-control

# Function: lock, design, bench and mutants as sign-off runs them.
ci-signoff:
	signoff run $(SIGNOFF) -j 8 --out $(BUILD)/signoff/function --only lock,design,bench,mutants,coverage

# Constraints and taps of the placed design.
ci-early: $(PLACE_DEF)
	signoff run $(SIGNOFF) -j 8 --out $(BUILD)/signoff/early --early $(PLACE_DEF)

# The test command of the README.
test: model-test ci-signoff place equiv check-floorplan check-floorplan-faults ci-early

ci: test

clean:
	rm -rf $(BUILD)/*
