# ==============================================================================
# lookup_lockstep.mk    released and rewritten lookup in lockstep
# ==============================================================================

# FOUR_STATE_SIM comes from tools/tools.mk. LOOKUP_LOCKSTEP_RELEASED is the rtl/
# folder of release 1.1, which also gives the package, wrappers and macro
# model, and LOOKUP_LOCKSTEP_REWRITTEN the folder of the rewritten tag_lookup.sv.
# The released unit is renamed tag_lookup_released in the build folder.

LOOKUP_LOCKSTEP_DIR       := tests/unit/control
LOOKUP_LOCKSTEP_RELEASED  ?= $(BUILD)/eco/src/rtl
LOOKUP_LOCKSTEP_REWRITTEN ?= $(BUILD)/grade/src/rtl
LOOKUP_LOCKSTEP_BUILD     ?= $(BUILD)/unit/lookup_lockstep
LOOKUP_LOCKSTEP_ICG       ?= tests/unit/icg_cell.sv
LOOKUP_LOCKSTEP_FAULT     := tests/cases/lookup_stale_compare.sed

# seed:random cycles, the four-state runs shorter
LOOKUP_LOCKSTEP_RUNS      := 1:200000 2:200000 3:200000
LOOKUP_LOCKSTEP_FOUR_RUNS := 4:20000

LOOKUP_LOCKSTEP_FILES = $(LOOKUP_LOCKSTEP_RELEASED)/sddmm_pkg.sv $(LOOKUP_LOCKSTEP_RELEASED)/mem/clock_gate.sv \
                 $(LOOKUP_LOCKSTEP_RELEASED)/mem/tag_ram.sv $(LOOKUP_LOCKSTEP_RELEASED)/models/fakeram7_64x28.sv \
                 $(LOOKUP_LOCKSTEP_ICG) $(LOOKUP_LOCKSTEP_BUILD)/tag_lookup_released.sv $(LOOKUP_LOCKSTEP_REWRITTEN)/tag_lookup.sv \
                 $(LOOKUP_LOCKSTEP_DIR)/lookup_lockstep_tb.sv

.PHONY: unit-lookup-lockstep unit-lookup-lockstep-fault

unit-lookup-lockstep: $(LOOKUP_LOCKSTEP_BUILD)/verilator/lockstep
	@set -e; for run in $(LOOKUP_LOCKSTEP_RUNS); do \
	  seed=$${run%%:*}; cycles=$${run#*:}; log=$(LOOKUP_LOCKSTEP_BUILD)/seed$$seed.log; \
	  echo "lockstep seed $$seed, $$cycles random cycles"; \
	  $< +seed=$$seed +cycles=$$cycles > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep -q "^LOCKSTEP PASS" $$log; \
	done
	@set -e; for run in $(LOOKUP_LOCKSTEP_FOUR_RUNS); do \
	  seed=$${run%%:*}; cycles=$${run#*:}; log=$(LOOKUP_LOCKSTEP_BUILD)/four_state$$seed.log; \
	  echo "lockstep seed $$seed, $$cycles random cycles, four states"; \
	  $(FOUR_STATE_SIM) -f $(LOOKUP_LOCKSTEP_BUILD)/files.f --top lookup_lockstep_tb --seed $$seed \
	    +seed=$$seed +cycles=$$cycles > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep -q "^LOCKSTEP PASS" $$log; \
	done
	@echo "unit-lookup-lockstep passed"

# The rewritten unit with the fault case applied must fail.
unit-lookup-lockstep-fault: $(LOOKUP_LOCKSTEP_RELEASED)/tag_lookup.sv $(LOOKUP_LOCKSTEP_REWRITTEN)/tag_lookup.sv $(LOOKUP_LOCKSTEP_FAULT)
	mkdir -p $(LOOKUP_LOCKSTEP_BUILD)/fault/rtl
	sed -f $(LOOKUP_LOCKSTEP_FAULT) $(LOOKUP_LOCKSTEP_REWRITTEN)/tag_lookup.sv > $(LOOKUP_LOCKSTEP_BUILD)/fault/rtl/tag_lookup.sv
	! cmp -s $(LOOKUP_LOCKSTEP_REWRITTEN)/tag_lookup.sv $(LOOKUP_LOCKSTEP_BUILD)/fault/rtl/tag_lookup.sv
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-lookup-lockstep \
	    LOOKUP_LOCKSTEP_REWRITTEN=$(LOOKUP_LOCKSTEP_BUILD)/fault/rtl LOOKUP_LOCKSTEP_BUILD=$(LOOKUP_LOCKSTEP_BUILD)/fault \
	    > $(LOOKUP_LOCKSTEP_BUILD)/fault/make.log 2>&1; then \
	  echo "unit-lookup-lockstep-fault: the stale compare passed"; exit 1; \
	fi
	grep -h "^LOCKSTEP FAIL\|^compared" $(LOOKUP_LOCKSTEP_BUILD)/fault/seed1.log
	@echo "unit-lookup-lockstep-fault passed"

$(LOOKUP_LOCKSTEP_BUILD)/tag_lookup_released.sv: $(LOOKUP_LOCKSTEP_RELEASED)/tag_lookup.sv
	mkdir -p $(@D)
	sed 's/^module tag_lookup$$/module tag_lookup_released/' $< > $@

$(LOOKUP_LOCKSTEP_BUILD)/verilator/lockstep: $(LOOKUP_LOCKSTEP_FILES)
	mkdir -p $(LOOKUP_LOCKSTEP_BUILD)
	printf '%s\n' $(LOOKUP_LOCKSTEP_FILES) > $(LOOKUP_LOCKSTEP_BUILD)/files.f
	$(SIM) --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lookup_lockstep_tb -Mdir $(LOOKUP_LOCKSTEP_BUILD)/verilator -o lockstep -j 4 \
	  -f $(LOOKUP_LOCKSTEP_BUILD)/files.f > $(LOOKUP_LOCKSTEP_BUILD)/verilator_build.log 2>&1
