# ==============================================================================
# ports_lockstep.mk    released and rewritten port units in lockstep
# ==============================================================================

# SIM builds the bench in two states and FOUR_STATE_SIM, both from
# tools/tools.mk, runs it again from unknown values.

# PORTS_LOCKSTEP_RELEASED is the rtl/ folder of the 1.1 patched copy and
# PORTS_LOCKSTEP_REWRITTEN that of the grade's copy. PORTS_LOCKSTEP_FAULT, a sed script
# from tests/cases/ports_*.sed, breaks the rewritten unit named in its first
# line, and the run must then fail.
PORTS_LOCKSTEP_RELEASED  ?= $(BUILD)/eco/src/rtl
PORTS_LOCKSTEP_REWRITTEN ?= $(BUILD)/grade/src/rtl
PORTS_LOCKSTEP_FAULT     ?=
PORTS_LOCKSTEP_DIR       := tests/unit/interface
PORTS_LOCKSTEP_BUILD     := $(BUILD)/unit/ports_lockstep$(if $(PORTS_LOCKSTEP_FAULT),_$(basename $(notdir $(PORTS_LOCKSTEP_FAULT))))
PORTS_LOCKSTEP_UNITS     := score_output miss_ctrl fill_path edge_input src_buffer csr
PORTS_LOCKSTEP_SEEDS     := 1 2 3
PORTS_LOCKSTEP_CYCLES    := 20000

PORTS_LOCKSTEP_COMMON     = $(PORTS_LOCKSTEP_RELEASED)/sddmm_pkg.sv $(wildcard $(PORTS_LOCKSTEP_RELEASED)/mem/*.sv) tests/unit/icg_cell.sv
PORTS_LOCKSTEP_RELEASED_COPIES  = $(addprefix $(PORTS_LOCKSTEP_BUILD)/src/,$(addsuffix _released.sv,$(PORTS_LOCKSTEP_UNITS)))
PORTS_LOCKSTEP_REWRITTEN_COPIES = $(addprefix $(PORTS_LOCKSTEP_BUILD)/src/,$(addsuffix .sv,$(PORTS_LOCKSTEP_UNITS)))
PORTS_LOCKSTEP_FILES      = $(PORTS_LOCKSTEP_COMMON) $(PORTS_LOCKSTEP_RELEASED_COPIES) $(PORTS_LOCKSTEP_REWRITTEN_COPIES) \
                      $(PORTS_LOCKSTEP_DIR)/ports_lockstep_tb.sv

.PHONY: unit-ports-lockstep unit-ports-lockstep-faults

unit-ports-lockstep: $(PORTS_LOCKSTEP_BUILD)/sim
	@failed=0; \
	for seed in $(PORTS_LOCKSTEP_SEEDS); do \
	  log=$(PORTS_LOCKSTEP_BUILD)/seed$$seed.log; \
	  $(PORTS_LOCKSTEP_BUILD)/sim +seed=$$seed +cycles=$(PORTS_LOCKSTEP_CYCLES) +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  grep -q "^LOCKSTEP PASS" $$log || { failed=1; echo "lockstep seed $$seed failed, see $$log"; }; \
	  grep "^lockstep" $$log; \
	  if [ -n "$(FOUR_STATE_SIM)" ]; then \
	    log=$(PORTS_LOCKSTEP_BUILD)/four_state_seed$$seed.log; \
	    $(FOUR_STATE_SIM) -f $(PORTS_LOCKSTEP_BUILD)/files.f --top ports_lockstep_tb --seed $$seed \
	      +seed=$$seed +cycles=$(PORTS_LOCKSTEP_CYCLES) > $$log 2>&1; \
	    grep -q "^LOCKSTEP PASS" $$log || { failed=1; echo "lockstep four-state seed $$seed failed, see $$log"; }; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "lockstep passed" || { echo "LOCKSTEP FAIL"; exit 1; }

# Each fault case must make the bench fail.
unit-ports-lockstep-faults:
	@for fault in $(wildcard tests/cases/ports_*.sed); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-ports-lockstep PORTS_LOCKSTEP_FAULT=$$fault \
	       PORTS_LOCKSTEP_SEEDS=1 FOUR_STATE_SIM= > /dev/null 2>&1; then \
	    echo "fault case $$fault was not caught"; exit 1; \
	  else \
	    echo "fault case $$fault caught"; \
	  fi; \
	done

$(PORTS_LOCKSTEP_BUILD)/src/%_released.sv: $(PORTS_LOCKSTEP_RELEASED)/%.sv
	@mkdir -p $(@D)
	sed -e 's/^module $*\b/module $*_released/' $< > $@

$(PORTS_LOCKSTEP_BUILD)/src/%.sv: $(PORTS_LOCKSTEP_REWRITTEN)/%.sv $(PORTS_LOCKSTEP_FAULT)
	@mkdir -p $(@D)
	cp $< $@
	@if [ -n "$(PORTS_LOCKSTEP_FAULT)" ] && [ "$$(sed -n '1s/^# unit //p' $(PORTS_LOCKSTEP_FAULT))" = "$*" ]; then \
	  sed -i -f $(PORTS_LOCKSTEP_FAULT) $@; \
	fi

$(PORTS_LOCKSTEP_BUILD)/sim: $(PORTS_LOCKSTEP_FILES)
	printf '%s\n' $(PORTS_LOCKSTEP_FILES) > $(PORTS_LOCKSTEP_BUILD)/files.f
	$(SIM) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module ports_lockstep_tb -Mdir $(PORTS_LOCKSTEP_BUILD)/obj -o ../sim -j 4 \
	  -f $(PORTS_LOCKSTEP_BUILD)/files.f > $(PORTS_LOCKSTEP_BUILD)/build.log 2>&1 || { tail -20 $(PORTS_LOCKSTEP_BUILD)/build.log; exit 1; }
