# ==============================================================================
# tb.mk        data sets and runs of the top-level testbench
# ==============================================================================

# SIM and FOUR_STATE_SIM come from tools/tools.mk; the open simulator stands
# in when this file is used alone.
SIM            ?= verilator
FOUR_STATE_SIM ?=

TB_BUILD   := $(BUILD)/tb
TB_TOP     := tb_sddmm_engine
TB_SOURCES := tb/tb_pkg.sv tb/tb_axi_memory.sv tb/tb_port_checks.sv tb/tb_sddmm_engine.sv tb/tb_tests.svh

# The kit's clock gate model needs its timing-check nets driven, so the
# simulator gets the behavioural one of the unit tests.
TB_CELLS   ?= tests/unit/icg_cell.sv

# The design's files are known once its copy exists, so a prerequisite list
# read before that holds none of them.
DESIGN_JSON ?= design.json
TB_DESIGN   = $(shell test -f $(DESIGN_JSON) && $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
TB_PERIOD   = $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
TB_FILES    = $(TB_DESIGN) $(wildcard rtl/models/*.sv) $(TB_CELLS) $(filter %.sv,$(TB_SOURCES))

.PHONY: cases bench bench-four-state

# ------------------------------------------------------------------------------
# Data sets
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) tb/gen_cases.py

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

$(TB_BUILD)/files.f: $(TB_SOURCES) $(TB_DESIGN) $(TB_CELLS) $(DESIGN_JSON)
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_FILES) > $@

$(TB_BUILD)/bench: $(TB_BUILD)/files.f
	$(SIM) --binary --timing -Wno-fatal -Itb --top-module $(TB_TOP) \
	  -Mdir $(TB_BUILD)/build -o bench -j 8 -f $< \
	  > $(TB_BUILD)/build.log 2>&1 || { tail -20 $(TB_BUILD)/build.log; exit 1; }
	cp $(TB_BUILD)/build/bench $@

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Every run of design.json as sign-off runs it: from the project's root, with
# the first clock's period added last. $(1) is the command before the plusargs.
define tb_run_all
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" \
	  > $(TB_BUILD)/runs.txt
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log="$(TB_BUILD)/$(2)$$name.log"; \
	  start=$$(date +%s.%N); \
	  $(1) $$plusargs +period_ns=$(TB_PERIOD) > "$$log" 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' "$$log" | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"; then \
	    printf '%-48s pass %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -h '^FIGURE' "$$log" | tr '\n' ' ')"; \
	  else \
	    printf '%-48s FAIL %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 -h 'BENCH FAIL' "$$log")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(TB_BUILD)/runs.txt; \
	printf 'all runs %.2f s, %d failed\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)" $$failed; \
	test $$failed -eq 0
endef

bench: $(TB_BUILD)/bench
	$(call tb_run_all,$(TB_BUILD)/bench,)

# The same runs from unknown values, compiled and run at once for each.
bench-four-state: $(TB_BUILD)/files.f
	@test -n "$(FOUR_STATE_SIM)" || { echo "no four-state simulator set"; exit 1; }
	$(call tb_run_all,$(FOUR_STATE_SIM) -f $(TB_BUILD)/files.f -Itb --top $(TB_TOP) --seed 1,four_state.)
