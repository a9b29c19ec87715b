# ==============================================================================
# unit.mk        smoke test of the whole engine
# ==============================================================================

# FOUR_STATE_SIM comes from tools/tools.mk.

UNIT_CONTROL_DIR   := tests/unit/control
UNIT_CONTROL_BUILD := $(BUILD)/unit/control
UNIT_CONTROL_RTL    = $(shell test -f $(DESIGN_JSON) && $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
UNIT_CONTROL_FILES  = $(UNIT_CONTROL_RTL) $(wildcard rtl/models/*.sv) \
                      tests/unit/icg_cell.sv $(UNIT_CONTROL_DIR)/engine_smoke_tb.sv

# seed, shortest fill, longest fill (cycles from AR to the first beat)
UNIT_CONTROL_RUNS  := 1:1:3 2:1:30 3:20:80

.PHONY: unit-control

unit-control: $(UNIT_CONTROL_BUILD)/verilator/smoke
	@set -e; for run in $(UNIT_CONTROL_RUNS); do \
	  seed=$${run%%:*}; fills=$${run#*:}; \
	  case=$(UNIT_CONTROL_BUILD)/case$$seed; \
	  $(PYTHON) $(UNIT_CONTROL_DIR)/gen_smoke.py --seed $$seed --out $$case; \
	  plusargs="+case=$$case +fill_min=$${fills%%:*} +fill_max=$${fills#*:}"; \
	  echo "smoke seed $$seed, fills $${fills%%:*} to $${fills#*:} cycles"; \
	  $< $$plusargs +verilator+seed+$$seed > $$case/verilator.log 2>&1 || { tail -5 $$case/verilator.log; exit 1; }; \
	  grep -q "^SMOKE PASS" $$case/verilator.log; \
	  grep "FIGURE" $$case/verilator.log; \
	  $(FOUR_STATE_SIM) -f $(UNIT_CONTROL_BUILD)/files.f --top engine_smoke_tb --seed $$seed $$plusargs > $$case/four_state.log 2>&1 || { tail -5 $$case/four_state.log; exit 1; }; \
	  grep -q "^SMOKE PASS" $$case/four_state.log; \
	done
	@echo "unit-control passed"

$(UNIT_CONTROL_BUILD)/verilator/smoke: $(UNIT_CONTROL_FILES) $(DESIGN_JSON)
	mkdir -p $(UNIT_CONTROL_BUILD)
	printf '%s\n' $(UNIT_CONTROL_FILES) > $(UNIT_CONTROL_BUILD)/files.f
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module engine_smoke_tb -Mdir $(UNIT_CONTROL_BUILD)/verilator -o smoke -j 4 \
	  -f $(UNIT_CONTROL_BUILD)/files.f > $(UNIT_CONTROL_BUILD)/verilator_build.log 2>&1
