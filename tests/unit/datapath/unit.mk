# ==============================================================================
# unit.mk        unit tests of the multipliers and adders
# ==============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

# SIM (a two-state simulation built from Verilator's options) and
# FOUR_STATE_SIM (the same bench from unknown values) come from tools/tools.mk.

UNIT_DATAPATH_DIR   := tests/unit/datapath
UNIT_DATAPATH_BUILD := $(BUILD)/unit/datapath
UNIT_DATAPATH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_DATAPATH_RTL   := rtl/sddmm_pkg.sv rtl/mem/clock_gate.sv \
                       rtl/bf16_mul.sv rtl/fp32_add.sv rtl/add_tree.sv rtl/lane_array.sv
UNIT_DATAPATH_CASES := tests/cases/arith/mul.hex tests/cases/arith/add.hex tests/cases/arith/edge.hex
UNIT_DATAPATH_BENCH := $(UNIT_DATAPATH_DIR)/arith_bench.sv

# Each run is a bench, a seed and plusargs. The first lane run is back to back
# and checks the rate.
UNIT_DATAPATH_RUNS := \
  bf16_mul_tb,1,+gap_percent=0 \
  bf16_mul_tb,2,+gap_percent=30 \
  bf16_mul_tb,3,+gap_percent=70 \
  fp32_add_tb,1,+gap_percent=0 \
  fp32_add_tb,2,+gap_percent=30 \
  fp32_add_tb,3,+gap_percent=70 \
  lane_array_tb,1,+word_gap_percent=0,+edge_gap_percent=0 \
  lane_array_tb,2,+word_gap_percent=30,+edge_gap_percent=30 \
  lane_array_tb,3,+word_gap_percent=60,+edge_gap_percent=10

UNIT_DATAPATH_BENCHES := bf16_mul_tb fp32_add_tb lane_array_tb

.PHONY: unit-datapath

unit-datapath: $(foreach bench,$(UNIT_DATAPATH_BENCHES),$(UNIT_DATAPATH_BUILD)/$(bench)/sim) $(UNIT_DATAPATH_CASES)
	@passed=0; failed=0; \
	for run in $(UNIT_DATAPATH_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); bench=$$1; seed=$$2; shift 2; \
	  log=$(UNIT_DATAPATH_BUILD)/$$bench/seed$$seed.log; \
	  if $(UNIT_DATAPATH_BUILD)/$$bench/sim +seed=$$seed $$* +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1 \
	     && grep -q "^BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAILED $$bench seed $$seed, see $$log"; \
	  fi; \
	  grep "^lane_array: word 7" $$log || true; \
	  if [ -n "$(FOUR_STATE_SIM)" ]; then \
	    log=$(UNIT_DATAPATH_BUILD)/$$bench/four_state_seed$$seed.log; \
	    if $(FOUR_STATE_SIM) -f $(UNIT_DATAPATH_BUILD)/$$bench/files.f --top $$bench --seed $$seed +seed=$$seed $$* > $$log 2>&1 \
	       && grep -q "^BENCH PASS" $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); echo "FAILED $$bench four-state seed $$seed, see $$log"; \
	    fi; \
	  fi; \
	done; \
	echo "unit-datapath: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the kit's cell models stand in for the clock gate cell
$(UNIT_DATAPATH_BUILD)/%/sim: $(UNIT_DATAPATH_DIR)/%.sv $(UNIT_DATAPATH_RTL) $(UNIT_DATAPATH_BENCH)
	mkdir -p $(@D)
	printf '%s\n' "-v $(UNIT_DATAPATH_CELLS)" $(UNIT_DATAPATH_RTL) $(UNIT_DATAPATH_BENCH) $< > $(@D)/files.f
	$(SIM) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module $* -Mdir $(@D)/obj -o ../sim -j 4 \
	  -f $(@D)/files.f > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
