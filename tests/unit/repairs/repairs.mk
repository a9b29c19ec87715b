# ==============================================================================
# repairs.mk        repairs bench on repaired, unrepaired and mutated copies
# ==============================================================================

# SIM and FOUR_STATE_SIM come from tools/tools.mk.

REPAIRS_DIR         := tests/unit/repairs
REPAIRS_BUILD       := $(BUILD)/repairs_bench
REPAIRS_COPIES      := base eco grade metal lines
REPAIRS_FAULT_TESTS := reset_write flush_rewrite run_of_one
REPAIRS_TESTS       := $(REPAIRS_FAULT_TESTS) counter_clear
REPAIRS_BENCH       := $(REPAIRS_DIR)/repairs_tb.sv tests/unit/icg_cell.sv

# Each release's copy as its own rule builds it, with the repair applied last
REPAIRS_DESIGN_base  = $(BASE_DESIGN)
REPAIRS_DESIGN_eco   = $(ECO_DESIGN)
REPAIRS_DESIGN_grade = $(GRADE_DESIGN)
REPAIRS_DESIGN_metal = $(METAL_DESIGN)
REPAIRS_DESIGN_lines = $(LINES_DESIGN)

# The same copies without the repair: the locked patches in the order of
# those rules, and the grade's period where they set it
REPAIRS_PATCHES_base  =
REPAIRS_PATCHES_eco   = $(ECO_PATCH)
REPAIRS_PATCHES_grade = $(ECO_PATCH) $(GRADE_PATCH)
REPAIRS_PATCHES_metal = $(ECO_PATCH) $(GRADE_PATCH) $(METAL_PATCH)
REPAIRS_PATCHES_lines = $(ECO_PATCH) $(GRADE_PATCH) $(METAL_PATCH) $(LINES_PATCH)
REPAIRS_PERIOD_grade  = --period clk=$(GRADE_PERIOD_PS)e-3
REPAIRS_PERIOD_metal  = --period clk=$(GRADE_PERIOD_PS)e-3

# An unrepaired run must fail with its fault's message. counter_clear
# covers no repaired fault, so it runs on the repaired copies alone.
REPAIRS_FAULT_reset_write   := FEATURE_BASE_LO reads 0 after a write open at a compute reset
REPAIRS_FAULT_flush_rewrite := CTRL.FLUSH still 1
REPAIRS_FAULT_run_of_one    := alternating runs of one and two edges take

.PHONY: unit-repairs unit-repairs-faults unit-repairs-survivors

# ------------------------------------------------------------------------------
# Unrepaired copies
# ------------------------------------------------------------------------------

# $(1) copy: its sources and locked patches in build/repairs_bench/unrepaired,
# checked to take the repair cleanly
define repairs_unrepaired_copy
$(REPAIRS_BUILD)/unrepaired/$(1)/source.sha256: flow-force
	@mkdir -p $$(@D)
	@sha256sum $$(ECO_SOURCES) $$(REPAIRS_PATCHES_$(1)) $$(REPAIR_PATCH) scripts/eco_design.py > $$@.$$$$$$$$.new; \
	    if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$(REPAIRS_BUILD)/unrepaired/$(1)/design.json: $(REPAIRS_BUILD)/unrepaired/$(1)/source.sha256
	@echo "$(1): unrepaired copy in $$(@D)/src"
	@rm -rf $$(@D)/src && mkdir -p $$(@D)/src
	@tar -cf - $$(ECO_SOURCES) | tar -xf - -C $$(@D)/src
	@for patch in $$(REPAIRS_PATCHES_$(1)); do \
	    case $$$$patch in $$(LINES_PATCH)) empty=--remove-empty-files ;; *) empty= ;; esac; \
	    patch -d $$(@D)/src -p1 --quiet --no-backup-if-mismatch $$$$empty < $$$$patch || exit 1; \
	done
	@patch -d $$(@D)/src -p1 --quiet --dry-run < $$(REPAIR_PATCH) || { echo "$(1): the repair does not apply to the unrepaired copy"; exit 1; }
	@$$(PYTHON) scripts/eco_design.py --copy $$(@D)/src --out $$@ $$(REPAIRS_PERIOD_$(1))
endef

$(foreach copy,$(REPAIRS_COPIES),$(eval $(call repairs_unrepaired_copy,$(copy))))

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# $(1) bench folder, $(2) the copy's design.json, whose models lie in src
define repairs_bench_build
$(1)/bench: $(2) $(REPAIRS_BENCH)
	@mkdir -p $(1)
	@$$(PYTHON) -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" $(2) > $(1)/files.f
	@ls $(dir $(2))src/rtl/models/*.sv >> $(1)/files.f
	@printf '%s\n' $(REPAIRS_BENCH) >> $(1)/files.f
	@$$(SIM) --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module repairs_tb -Mdir $(1)/obj -o ../bench -j 4 \
	  -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(foreach copy,$(REPAIRS_COPIES),\
  $(eval $(call repairs_bench_build,$(REPAIRS_BUILD)/repaired/$(copy),$(REPAIRS_DESIGN_$(copy))))\
  $(eval $(call repairs_bench_build,$(REPAIRS_BUILD)/unrepaired/$(copy),$(REPAIRS_BUILD)/unrepaired/$(copy)/design.json)))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $(1) bench folder, $(2) design.json, $(3) test, $(4) label, $(5) command
# before the plusargs: runs the test at the copy's clk period into
# $(1)/$(3)$(4).log and leaves the bench's last line in verdict.
define repairs_run
log=$(1)/$(3)$(4).log; \
period=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $(2)); \
start=$$(date +%s.%N); \
$(5) +test=$(3) +period_ns=$$period > $$log 2>&1 < /dev/null; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
verdict=$$(grep -h '^BENCH ' $$log | tail -1); \
figures=$$(grep -h '^FIGURE' $$log | grep -v '^FIGURE cycles ' | sed 's/^FIGURE //' | tr '\n' ' ')
endef

# $(1) copy, $(2) test
define repairs_repaired_run
$(call repairs_run,$(REPAIRS_BUILD)/repaired/$(1),$(REPAIRS_DESIGN_$(1)),$(2),,$(REPAIRS_BUILD)/repaired/$(1)/bench); \
if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then result=pass; \
else result=FAIL; failed=$$((failed + 1)); figures="$$verdict, see $$log"; fi; \
printf '%-6s %-14s %-11s %s %5.2f s  %s\n' $(1) $(2) two-state $$result $$seconds "$$figures"; \
$(call repairs_run,$(REPAIRS_BUILD)/repaired/$(1),$(REPAIRS_DESIGN_$(1)),$(2),.four_state,\
  $(FOUR_STATE_SIM) -f $(REPAIRS_BUILD)/repaired/$(1)/files.f --top repairs_tb --seed 1); \
if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then result=pass; \
else result=FAIL; failed=$$((failed + 1)); figures="$$verdict, see $$log"; fi; \
printf '%-6s %-14s %-11s %s %5.2f s  %s\n' $(1) $(2) four-state $$result $$seconds "$$figures"
endef

# $(1) copy, $(2) test
define repairs_fault_run
$(call repairs_run,$(REPAIRS_BUILD)/unrepaired/$(1),$(REPAIRS_BUILD)/unrepaired/$(1)/design.json,$(2),,\
  $(REPAIRS_BUILD)/unrepaired/$(1)/bench); \
if grep -q '^BENCH PASS' $$log; then result="passed without the repair"; failed=$$((failed + 1)); \
elif grep -qF -- 'BENCH FAIL: $(REPAIRS_FAULT_$(2))' $$log; then result=detected; \
else result="no '$(REPAIRS_FAULT_$(2))'"; failed=$$((failed + 1)); fi; \
printf '%-6s %-14s %s %5.2f s  %s  %s\n' $(1) $(2) "$$result" $$seconds "$$verdict" "$$figures"
endef

unit-repairs: $(BASE_DESIGN) $(ECO_DESIGN) $(GRADE_DESIGN) $(METAL_DESIGN) $(LINES_DESIGN) \
              $(foreach copy,$(REPAIRS_COPIES),$(REPAIRS_BUILD)/repaired/$(copy)/bench)
	@test -n "$(FOUR_STATE_SIM)" || { echo "unit-repairs: no four-state simulator set"; exit 1; }
	@failed=0; \
	$(foreach copy,$(REPAIRS_COPIES),$(foreach test,$(REPAIRS_TESTS),$(call repairs_repaired_run,$(copy),$(test));)) \
	echo "unit-repairs: $(words $(REPAIRS_COPIES)) copies, $$failed runs failed"; \
	test $$failed -eq 0

unit-repairs-faults: $(foreach copy,$(REPAIRS_COPIES),$(REPAIRS_BUILD)/unrepaired/$(copy)/bench)
	@failed=0; \
	$(foreach copy,$(REPAIRS_COPIES),$(foreach test,$(REPAIRS_FAULT_TESTS),$(call repairs_fault_run,$(copy),$(test));)) \
	echo "unit-repairs-faults: $(words $(REPAIRS_COPIES)) unrepaired copies, $$failed runs not failing as they must"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Mutant survivors
# ------------------------------------------------------------------------------

# Each case of tests/cases mutates one file of release 1.0's repaired copy as
# a survivor of its mutant check did, and the test named here must fail on it
# with the message of the case's first line.
REPAIRS_SURVIVORS := bridge_access_repeated

REPAIRS_SURVIVOR_FILE_bridge_access_repeated := rtl/reg_bridge.sv
REPAIRS_SURVIVOR_TEST_bridge_access_repeated := counter_clear

# $(1) case. The copy stops where the case no longer changes exactly one line.
define repairs_survivor_copy
$(REPAIRS_BUILD)/survivors/$(1)/design.json: $(BASE_DESIGN) tests/cases/$(1).sed
	@echo "$(1): mutated copy in $$(@D)/src"
	@rm -rf $$@ $$(@D)/src && mkdir -p $$(@D) && cp -r $$(BASE_SRC) $$(@D)/src
	@sed -f tests/cases/$(1).sed $$(BASE_SRC)/$(REPAIRS_SURVIVOR_FILE_$(1)) > $$(@D)/src/$(REPAIRS_SURVIVOR_FILE_$(1))
	@changed=$$$$(diff $$(BASE_SRC)/$(REPAIRS_SURVIVOR_FILE_$(1)) $$(@D)/src/$(REPAIRS_SURVIVOR_FILE_$(1)) | grep -c '^>'); \
	    if [ $$$$changed -ne 1 ]; then \
	        echo "$(1): the case changes $$$$changed lines of $(REPAIRS_SURVIVOR_FILE_$(1)), not 1"; exit 1; \
	    fi
	@$$(PYTHON) scripts/eco_design.py --copy $$(@D)/src --out $$@
endef

$(foreach case,$(REPAIRS_SURVIVORS),\
  $(eval $(call repairs_survivor_copy,$(case)))\
  $(eval $(call repairs_bench_build,$(REPAIRS_BUILD)/survivors/$(case),$(REPAIRS_BUILD)/survivors/$(case)/design.json)))

# $(1) case
define repairs_survivor_run
expect=$$(sed -n '1s/^# expect: //p' tests/cases/$(1).sed); \
$(call repairs_run,$(REPAIRS_BUILD)/survivors/$(1),$(REPAIRS_BUILD)/survivors/$(1)/design.json,$(REPAIRS_SURVIVOR_TEST_$(1)),,\
  $(REPAIRS_BUILD)/survivors/$(1)/bench); \
if [ -z "$$expect" ]; then result="no '# expect:' line"; failed=$$((failed + 1)); \
elif grep -q '^BENCH PASS' $$log; then result="passed with the mutation"; failed=$$((failed + 1)); \
elif grep -qF -- "BENCH FAIL: $$expect" $$log; then result=detected; \
else result="no '$$expect'"; failed=$$((failed + 1)); fi; \
printf '%-24s %-14s %s %5.2f s  %s  %s\n' $(1) $(REPAIRS_SURVIVOR_TEST_$(1)) "$$result" $$seconds "$$verdict" "$$figures"
endef

unit-repairs-survivors: $(foreach case,$(REPAIRS_SURVIVORS),$(REPAIRS_BUILD)/survivors/$(case)/bench)
	@failed=0; \
	$(foreach case,$(REPAIRS_SURVIVORS),$(call repairs_survivor_run,$(case));) \
	echo "unit-repairs-survivors: $$failed of $(words $(REPAIRS_SURVIVORS)) mutated copies not failing as they must"; \
	test $$failed -eq 0
