# ==============================================================================
# unit.mk        unit tests of the register port, buffers and memories
# ==============================================================================

BUILD ?= build

# Two-state simulator for every bench. FOUR_STATE_SIM, when tools/tools.mk
# sets it, runs the same benches again from unknown values.
SIM            ?= verilator
FOUR_STATE_SIM ?=

UNIT_INTERFACE_DIR     := tests/unit/interface
UNIT_INTERFACE_BUILD   := $(BUILD)/unit/interface
UNIT_INTERFACE_BENCHES := reg_bridge_tb csr_tb src_buffer_tb score_output_tb memories_tb
UNIT_INTERFACE_SEEDS   := 1 2 3

# bench:seed:plusargs, beyond every bench at every seed. The bridge also runs
# with clk at 35 ns, where the acknowledge clearing and settling decide the
# outcome.
UNIT_INTERFACE_EXTRA   := reg_bridge_tb:4:+clk_ns=35+offsets=40

UNIT_INTERFACE_RTL     := rtl/sddmm_pkg.sv \
                          rtl/mem/clock_gate.sv rtl/mem/sync_bit.sv rtl/mem/reset_sync.sv \
                          rtl/mem/reset_sync_both.sv rtl/mem/bank_ram.sv rtl/mem/tag_ram.sv \
                          rtl/mem/replay_ram.sv \
                          rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x28.sv \
                          rtl/models/fakeregfile_64x64.sv \
                          rtl/reg_bridge.sv rtl/csr.sv rtl/src_buffer.sv rtl/score_output.sv \
                          tests/unit/icg_cell.sv

.PHONY: unit-interface

unit-interface: $(foreach bench,$(UNIT_INTERFACE_BENCHES),$(UNIT_INTERFACE_BUILD)/$(bench)/sim)
	@passed=0; failed=0; \
	runs="$(foreach bench,$(UNIT_INTERFACE_BENCHES),$(foreach seed,$(UNIT_INTERFACE_SEEDS),$(bench):$(seed):)) $(UNIT_INTERFACE_EXTRA)"; \
	for run in $$runs; do \
	  bench=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; plusargs=$$(echo "$${rest#*:}" | sed 's/+/ +/g'); \
	  name=seed$$seed$$(echo "$$plusargs" | tr -d ' +=.'); \
	  log=$(UNIT_INTERFACE_BUILD)/$$bench/$$name.log; \
	  if $(UNIT_INTERFACE_BUILD)/$$bench/sim +seed=$$seed $$plusargs +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1 \
	     && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAILED $$bench $$name, see $$log"; \
	  fi; \
	  grep "^FIGURE" $$log | sed "s/^/$$bench $$name: /" || true; \
	  if [ -n "$(FOUR_STATE_SIM)" ]; then \
	    log=$(UNIT_INTERFACE_BUILD)/$$bench/four_state_$$name.log; \
	    if $(FOUR_STATE_SIM) -f $(UNIT_INTERFACE_BUILD)/$$bench/files.f --top $$bench --seed $$seed +seed=$$seed $$plusargs > $$log 2>&1 \
	       && grep -q "^BENCH PASS" $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); echo "FAILED $$bench four-state $$name, see $$log"; \
	    fi; \
	  fi; \
	done; \
	echo "unit-interface: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(UNIT_INTERFACE_BUILD)/%/sim: $(UNIT_INTERFACE_DIR)/%.sv $(UNIT_INTERFACE_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(UNIT_INTERFACE_RTL) $< > $(@D)/files.f
	$(SIM) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module $* -Mdir $(@D)/obj -o ../sim -j 4 \
	  -f $(@D)/files.f > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
