# ==============================================================================
# survivors.mk        derivative's mutant survivors in lockstep
# ==============================================================================

# Each case of tests/cases/lines_survivor_NAME.sed mutates a copy of the
# derivative's RTL, whose modules then take the suffix _mutant. The copy runs
# beside the unmutated engine inside the wrapper, which the testbench takes
# as its engine, through every run of the derivative's design.json.
LINES_LOCKSTEP           := $(LINES)/lockstep
LINES_LOCKSTEP_SURVIVORS := 13 15 17 20
LINES_LOCKSTEP_WRAPPER   := tests/unit/lines/survivors_lockstep.sv
LINES_LOCKSTEP_CELLS     := tests/unit/icg_cell.sv
LINES_LOCKSTEP_REFERENCE := $(LINES_LOCKSTEP)/reference/sddmm_engine_reference.sv
LINES_LOCKSTEP_LIMIT_S   := 600

# SIM_RUN_START, from tools/tools.mk, holds the simulator's own plusargs
# that start a run as sign-off's mutant check does (seed 1, every variable
# and unknown at ones). The run's plusargs follow it, so the both_resets run
# keeps its own random start.
SIM_RUN_START ?=

.PHONY: lines-survivors lines-survivors-control
.PRECIOUS: $(LINES_LOCKSTEP)/%/files.f $(LINES_LOCKSTEP)/%/sim

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# $(1) a Python expression of d, the derivative's design.json
lines_lockstep_json = $$($(PYTHON) -c "import json; d = json.load(open('$(LINES_DESIGN)')); print($(1))")

$(LINES_LOCKSTEP_REFERENCE): $(LINES_DESIGN)
	@mkdir -p $(@D)
	@sed 's/^module sddmm_engine\b/module sddmm_engine_reference/' $(LINES_SRC)/rtl/sddmm_engine.sv > $@
	@grep -q '^module sddmm_engine_reference\b' $@ || { echo "lines-survivors: no engine top in $(LINES_SRC)/rtl"; exit 1; }

# $(1) case file, empty for the unchanged copy, $(2) lines that it must
# change. The count stops the build where a pattern no longer matches, or
# matches twice. Every module name is then renamed as a whole word, which the
# RTL uses for nothing else.
define lines_lockstep_copy
@rm -rf $(@D)/mutant && mkdir -p $(@D)/mutant
@design="$(call lines_lockstep_json,' '.join(d['files']))"; \
units=$$(grep -l '^module ' $$design); \
modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $$units | paste -sd '|'); \
changed=0; \
for file in $$units; do \
  copy=$(@D)/mutant/$${file#$(LINES_SRC)/}; \
  mkdir -p $$(dirname $$copy); \
  sed $(if $(1),-f $(1),'') $$file > $$copy || exit 1; \
  changed=$$((changed + $$(diff $$file $$copy | grep -c '^>'))); \
  sed -i -E "s/\b($$modules)\b/\1_mutant/g" $$copy; \
done; \
if [ $$changed -ne $(2) ]; then echo "lines-survivors: $(or $(1),the unchanged copy) changes $$changed lines, not $(2)"; exit 1; fi; \
printf '%s\n' $$(grep -L '^module ' $$design) $$(ls $(LINES_SRC)/rtl/models/*.sv) $(LINES_LOCKSTEP_CELLS) \
  $$(echo $$design | tr ' ' '\n' | grep -vx '$(LINES_SRC)/rtl/sddmm_engine.sv' | xargs grep -l '^module ') \
  $(LINES_LOCKSTEP_REFERENCE) $$(find $(@D)/mutant -name '*.sv' | sort) $(LINES_LOCKSTEP_WRAPPER) \
  $(call lines_lockstep_json,' '.join(d['bench']['files'])) > $@
endef

LINES_LOCKSTEP_INPUTS = $(LINES_DESIGN) $(LINES_LOCKSTEP_REFERENCE) $(LINES_LOCKSTEP_WRAPPER) $(LINES_LOCKSTEP_CELLS)

# The unchanged pair gives the differences that the simulator's unknowns
# alone cause between two instances of the engine.
$(LINES_LOCKSTEP)/unchanged/files.f: $(LINES_LOCKSTEP_INPUTS)
	$(call lines_lockstep_copy,,0)

$(LINES_LOCKSTEP)/%/files.f: tests/cases/lines_survivor_%.sed $(LINES_LOCKSTEP_INPUTS)
	$(call lines_lockstep_copy,$<,1)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Two-state, with sign-off's options for unknowns. A module defined twice
# stops the build, since it would mean that the mutant runs unmutated code.
$(LINES_LOCKSTEP)/%/sim: $(LINES_LOCKSTEP)/%/files.f
	@echo "lines-survivors: building $*"
	@$(SIM) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-MODDUP \
	  --x-assign unique --x-initial unique \
	  $(call lines_lockstep_json,' '.join('-I' + path for path in d['bench']['inc'])) \
	  --top-module $(call lines_lockstep_json,d['bench']['top']) \
	  -Mdir $(@D)/obj -o ../sim -j 4 -f $< > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $(1) case name. Runs every plusargs entry of design.json from the project's
# root with the first clock's period added last, as sign-off does, and writes
# one line a run to results.txt: run, testbench verdict, valid-output and
# other differences, seconds, the outputs that differ (name, valid, other,
# other in reset) and the first difference at a valid output. A run that ends
# without the wrapper's counts is an error, and so is a testbench failure,
# because the testbench only sees the unmutated engine.
define lines_lockstep_runs
test -n "$(SIM_RUN_START)" || { echo "lines-survivors: SIM_RUN_START is not set"; exit 1; }; \
folder=$(LINES_LOCKSTEP)/$(1); \
period="$(call lines_lockstep_json,d['clocks'][0]['period_ns'])"; \
printf '%s\n' "$(call lines_lockstep_json,'\n'.join(d['bench']['plusargs']))" > $$folder/plusargs.txt; \
rm -rf $$folder/results.txt $$folder/runs && mkdir -p $$folder/runs; \
echo "lines-survivors: $(1), $$(wc -l < $$folder/plusargs.txt) runs"; \
errors=0; \
while read -r plusargs; do \
  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
  log="$$folder/runs/$$name.log"; \
  start=$$(date +%s.%N); \
  timeout $(LINES_LOCKSTEP_LIMIT_S) $$folder/sim $(SIM_RUN_START) $$plusargs +period_ns=$$period > "$$log" 2>&1 < /dev/null; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v -e '^- ' -e '^LOCKSTEP' -e '^$$' "$$log" | tail -1); \
  counts=$$(sed -n 's/^LOCKSTEP samples [0-9]* valid \([0-9]*\) other \([0-9]*\)$$/\1 \2/p' "$$log"); \
  outputs=$$(sed -n 's/^LOCKSTEP output \([a-z_]*\) valid \([0-9]*\) other \([0-9]*\) in_reset \([0-9]*\)$$/\1:\2:\3:\4/p' "$$log" | paste -sd ','); \
  first=$$(sed -n 's/^LOCKSTEP first valid difference //p' "$$log"); \
  if [ -z "$$counts" ]; then \
    verdict=ERROR; counts="- -"; errors=$$((errors + 1)); \
  elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' "$$log"; then \
    verdict=pass; \
  else \
    verdict=FAIL; errors=$$((errors + 1)); \
  fi; \
  set -- $$counts; \
  printf '%-64s %-5s %8s %8s %7.2f  %-44s %s\n' "$$name" $$verdict $$1 $$2 $$seconds "$${outputs:--}" "$$first" >> $$folder/results.txt; \
done < $$folder/plusargs.txt; \
test $$errors -eq 0 || { echo "lines-survivors: $(1) has $$errors runs that failed or did not finish, see $$folder"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Survivors
# ------------------------------------------------------------------------------

# The unchanged pair runs first and must show no difference at a valid
# output. Every survivor runs even where one before it fails. A difference at
# a valid output is a finding that the testbench missed, and is listed, not
# failed.
LINES_LOCKSTEP_PAIRS := unchanged $(LINES_LOCKSTEP_SURVIVORS)

lines-survivors: $(foreach pair,$(LINES_LOCKSTEP_PAIRS),$(LINES_LOCKSTEP)/$(pair)/sim)
	@start=$$(date +%s); failed=""; \
	$(foreach pair,$(LINES_LOCKSTEP_PAIRS),( $(call lines_lockstep_runs,$(pair)) ) || failed="$$failed $(pair)";) \
	if awk '$$3 ~ /^[1-9]/ { found = 1 } END { exit !found }' $(LINES_LOCKSTEP)/unchanged/results.txt; then \
	  echo "lines-survivors: the unchanged pair differs at a valid output"; failed="$$failed unchanged"; \
	fi; \
	findings=$$(for survivor in $(LINES_LOCKSTEP_SURVIVORS); do \
	  awk -v survivor=$$survivor '$$3 ~ /^[1-9]/ { first = $$7; for (i = 8; i <= NF; i++) first = first " " $$i; \
	    print "Finding: survivor " survivor " changes a valid output in " $$1 ", first " first }' \
	    $(LINES_LOCKSTEP)/$$survivor/results.txt; \
	done); \
	{ \
	  echo "Derivative's mutant survivors in lockstep with the unmutated engine"; \
	  echo "Run start: $(SIM_RUN_START)"; \
	  echo; \
	  printf '%-10s %-12s %-25s %-18s %-15s %s\n' Survivor "Runs passed" "Valid-output differences" "Other differences" "Other in reset" "Simulation (s)"; \
	  for pair in $(LINES_LOCKSTEP_PAIRS); do \
	    awk -v pair=$$pair '{ runs++; seconds += $$5 } $$2 == "pass" { passed++ } $$3 ~ /^[0-9]+$$/ { valid += $$3; other += $$4 } \
	      { count = split($$6, outputs, ","); for (i = 1; i <= count; i++) if (split(outputs[i], field, ":") == 4) in_reset += field[4] } \
	      END { printf "%-10s %-12s %-25d %-18d %-15d %.1f\n", pair == "unchanged" ? "none" : pair, (passed + 0) " of " runs, valid, other, in_reset, seconds }' \
	      $(LINES_LOCKSTEP)/$$pair/results.txt; \
	  done; \
	  echo; \
	  echo "$${findings:-No survivor changes a valid output.}"; \
	  for pair in $(LINES_LOCKSTEP_PAIRS); do \
	    echo; \
	    echo "$$pair"; \
	    printf '%-64s %-5s %8s %8s %7s  %-44s %s\n' Run Bench Valid Other Seconds "Outputs (valid:other:in reset)" "First valid-output difference"; \
	    cat $(LINES_LOCKSTEP)/$$pair/results.txt; \
	  done; \
	} > $(LINES_LOCKSTEP)/summary.txt; \
	echo; cat $(LINES_LOCKSTEP)/summary.txt; echo; \
	echo "lines-survivors: runs took $$(( $$(date +%s) - start )) s"; \
	test -z "$$failed" || { echo "lines-survivors: FAIL for$$failed"; exit 1; }

# ------------------------------------------------------------------------------
# Control
# ------------------------------------------------------------------------------

# A mutant that the testbench catches must show differences at valid outputs
# here too, while the testbench, driven by the unmutated engine, passes.
lines-survivors-control: $(LINES_LOCKSTEP)/control/sim
	@( $(call lines_lockstep_runs,control) ); status=$$?; cat $(LINES_LOCKSTEP)/control/results.txt; exit $$status
	@valid=$$(awk '{ valid += $$3 } END { print valid + 0 }' $(LINES_LOCKSTEP)/control/results.txt); \
	if [ $$valid -gt 0 ]; then \
	  echo "lines-survivors-control: PASS, $$valid valid-output differences"; \
	else \
	  echo "lines-survivors-control: FAIL, the comparison missed the control mutant"; exit 1; \
	fi
