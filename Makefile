# ==============================================================================
# Makefile        build, test and sign-off of sddmm_engine
# ==============================================================================

BUILD   ?= build
DESIGN  := sddmm_engine
SIGNOFF := signoff/$(DESIGN).toml
PYTHON  ?= python3

.PHONY: all test ci ci-signoff ci-early model-test unit clean signoff

all: final eco-final grade-final

include tools/tools.mk
include tools/eco.mk
include tools/proofs.mk
include murphi/murphi.mk
include tb/tb.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include grade/grade.mk
include tests/unit/control/unit.mk
include tests/unit/datapath/unit.mk
include tests/unit/interface/unit.mk
include tests/unit/control/lookup_lockstep.mk
include tests/unit/interface/ports_lockstep.mk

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
EARLY_OUT ?= $(BUILD)/signoff/early

ci-early: $(PLACE_DEF)
	signoff run $(SIGNOFF) -j 8 --out $(EARLY_OUT) --early $(PLACE_DEF)

# The test command of the README.
test: model-test ci-signoff place equiv check-floorplan check-floorplan-faults ci-early eco-ci grade-ci

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Release 1.0, the 1.1 ECO on its layout and the 833 ps grade, each with the
# command and the own checks. Each runs whatever the others give.
signoff:
	-$(MAKE) --no-print-directory signoff-base; echo $$? > $(BUILD)/signoff_base.status
	-$(MAKE) --no-print-directory signoff-eco; echo $$? > $(BUILD)/signoff_eco.status
	-$(MAKE) --no-print-directory signoff-grade; echo $$? > $(BUILD)/signoff_grade_all.status
	@cat $(BUILD)/signoff_base.status $(BUILD)/signoff_eco.status $(BUILD)/signoff_grade_all.status \
	    | tr '\n' ' ' | grep -qx '0 0 0 '

views: eco-views grade-views

ci: test

clean:
	rm -rf $(BUILD)/*
