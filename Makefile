# ==============================================================================
# Makefile        build, test and sign-off of sddmm_engine
# ==============================================================================

BUILD   ?= build
DESIGN  := sddmm_engine
SIGNOFF := signoff/$(DESIGN).toml
PYTHON  ?= python3

# Release 1.0 builds from the repaired copy of its sources (repairs/).
DESIGN_JSON ?= $(BUILD)/base/design.json

.PHONY: all test ci ci-signoff ci-early model-test unit clean signoff

all: final eco-final grade-final spare-final metal-final lines-final

include tools/tools.mk
include tools/after.mk
include tools/eco.mk
include tools/proofs.mk
include murphi/murphi.mk
include tb/tb.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include repairs/repairs.mk
include grade/grade.mk
include grade/survivors.mk
include grade/spare.mk
include scripts/spare_checks.mk
include metal/metal.mk
include lines/lines.mk
include lines/views.mk
include compact/compact.mk
include compact/views.mk
include compact/ir.mk
include compact/power.mk
include scripts/leakage.mk
include tests/unit/control/unit.mk
include tests/unit/datapath/unit.mk
include tests/unit/interface/unit.mk
include tests/unit/control/lookup_lockstep.mk
include tests/unit/interface/ports_lockstep.mk
include tests/unit/lines/survivors.mk
include tests/unit/repairs/repairs.mk

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

unit: base-unit unit-control

# Function: lock, design, bench and mutants as sign-off runs them.
ci-signoff: $(BASE_DESIGN)
	signoff run $(SIGNOFF) -j 8 --out $(BUILD)/signoff/function --only lock,design,bench,mutants,coverage

# Constraints and taps of the placed design.
EARLY_OUT ?= $(BUILD)/signoff/early

ci-early: $(PLACE_DEF)
	signoff run $(SIGNOFF) -j 8 --out $(EARLY_OUT) --early $(PLACE_DEF)

# The test command of the README. The derivatives' parts share no build
# with the releases', so the three run side by side, each in order. The
# compact part reads the 256-line derivative's sources, which make builds
# once for both. The repairs' bench reads every release's copy, so it runs
# once all three are done.
RELEASE_TESTS := model-test ci-signoff place equiv check-enables check-enables-faults check-floorplan \
                 check-floorplan-faults ci-early eco-ci grade-ci \
                 spare-ci metal-ci

.PHONY: test-releases test-parts

test:
	@$(MAKE) --no-print-directory -j 3 test-parts
	@$(MAKE) --no-print-directory -j 1 unit-repairs unit-repairs-faults unit-repairs-survivors

test-parts: test-releases lines-ci compact-ci

test-releases:
	@$(MAKE) --no-print-directory -j 1 $(RELEASE_TESTS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Release 1.0 and release 2.2, the 833 ps grade, release 2.1 and release
# 1.1, and the 3.0 derivative with its 4.0 compact outline and the 4.1
# power recovery on 4.0's placement, each with the command and the own
# checks, and the grade's survivor proofs and each release's views against
# those it replaces. Once 1.0's floorplan stands, whose outline and pins the
# other layouts of 1.x and 2.x take, the three lanes run side by side; a
# fourth would run four sign-off sessions at once, which the machine's 47 GB
# do not hold. The derivatives read no other layout, so their lane starts at
# once. The views of 2.2 against 2.1's come last, since they read two lanes.
# Each part runs whatever the others give.
SIGNOFF_LANE_1 := signoff-base signoff-metal
SIGNOFF_LANE_2 := signoff-grade grade-survivor-proofs signoff-spare spare-compare signoff-eco
SIGNOFF_LANE_3 := signoff-lines signoff-compact signoff-compact-power
SIGNOFF_LAST   := metal-compare

.PHONY: signoff-lane-1 signoff-lane-2 signoff-lane-3 signoff-layouts

signoff-layouts: $(FLOORPLAN_DEF)

signoff-lane-1: $(FINAL_GDS) $(VIEWS)
signoff-lane-2: signoff-layouts $(ECO_DESIGN)

signoff-lane-1 signoff-lane-2 signoff-lane-3:
	@for part in $(SIGNOFF_LANE_$(subst signoff-lane-,,$@)); do \
	    $(MAKE) -j 1 --no-print-directory $$part > $(BUILD)/signoff_$$part.log 2>&1; \
	    echo "$$part $$?" >> $(BUILD)/signoff_parts.status; \
	done

signoff:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/signoff_parts.status
	-@$(MAKE) --no-print-directory -j 3 signoff-lane-1 signoff-lane-2 signoff-lane-3
	@for part in $(SIGNOFF_LAST); do \
	    $(MAKE) -j 1 --no-print-directory $$part > $(BUILD)/signoff_$$part.log 2>&1; \
	    echo "$$part $$?" >> $(BUILD)/signoff_parts.status; \
	done
	@cat $(BUILD)/signoff_parts.status
	@test $$(wc -l < $(BUILD)/signoff_parts.status) -eq $(words $(SIGNOFF_LANE_1) $(SIGNOFF_LANE_2) $(SIGNOFF_LANE_3) \
	    $(SIGNOFF_LAST))
	@! grep -qv ' 0$$' $(BUILD)/signoff_parts.status

views: eco-views grade-views spare-views

ci: test

clean:
	rm -rf $(BUILD)/*
