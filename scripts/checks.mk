# ==============================================================================
# checks.mk        project checks beyond the sign-off command
# ==============================================================================

# The ECO's sign-off runs the same checks on its own layout, with these
# given on make's command line.
CHECKS        := $(BUILD)/checks
CHECK_FLOW    := $(BUILD)/flow
CHECK_DESIGN  := $(DESIGN_JSON)
CHECK_CONFIG  := flow/config.tcl
SRAM_MODELS   := $(wildcard rtl/models/*.sv)

.PHONY: own-checks check-scan check-xprop check-power check-utilization check-clocks check-vt check-faults \
        check-power-reference-faults power-table

# ------------------------------------------------------------------------------
# Layout under check
# ------------------------------------------------------------------------------

# The final stage is read once its DEF exists. Before that the placed stage
# stands in, without parasitics, and every check names the one it read.
CHECK_FINAL   = $(CHECK_FLOW)/final/$(DESIGN)
CHECK_PLACED  = $(CHECK_FLOW)/place/$(DESIGN)
CHECK_FIRST  := $(CHECK_FLOW)/floorplan/$(DESIGN).def
CHECK_SYNTH   = $(CHECK_FLOW)/synth/$(DESIGN).v

routed        = $(wildcard $(CHECK_FINAL).def)
CHECK_DEF     = $(if $(routed),$(CHECK_FINAL),$(CHECK_PLACED)).def
CHECK_NETLIST = $(if $(routed),$(CHECK_FINAL),$(CHECK_PLACED)).v
CHECK_SPEF    = $(if $(routed),$(CHECK_FINAL).spef)
CHECK_LABEL   = $(if $(routed),routed,placed) netlist
CHECK_LAYOUT  = $(if $(routed),final,placed) layout

# Commit named with the power figures. Give it on the command line when the
# layout was built at another commit than the checkout's.
LAYOUT_COMMIT ?= $(shell git rev-parse --short=7 HEAD 2>/dev/null)

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Shortest reset of either domain
RESET_MIN_NS      := 40

# Standard-cell power of the idle and partial-load runs as shares of full load,
# judged at TT and reported at every corner of POWER_CORNERS
IDLE_POWER_MAX    := 0.12
PARTIAL_POWER_MAX := 0.40
POWER_CORNER      := TT
POWER_CORNERS     := TT SS FF

# Full-load cell power against the results.json of an earlier run of
# check-power on the same windows, at most SHARE of its figure at each
# CORNER=SHARE of POWER_FULL_SHARE
POWER_REFERENCE   ?=
POWER_FULL_SHARE  ?=

# Clock tree targets at every corner of CLOCK_CORNERS, in ps
CLOCK_CORNERS       := SS FF
# The miss path is budgeted at 780 of the 870 ps left after uncertainty and OCV
CLOCK_SKEW_MAX      := clk=90
# The enable logic is budgeted at 300 of 870 ps, whichever enable path the lead falls on
CLOCK_LEAD_MAX      := clk=570
# Port budgets count from the mean arrival, and a port register keeps within 5% of the period
CLOCK_PORT_SKEW_MAX := clk=47 reg_clk=500
# A grade may bound a macro's clock against a group of registers
CLOCK_MACRO_OFFSET_MAX :=
# The case that clocks a bounded macro late
CLOCK_MACRO_CASE ?= clocks_tag_macro_late.awk
# Clock pins behind gates that the functional mode holds closed, which
# receive no edge there
CLOCK_CLOSED_SINKS :=
# Clock pins behind gates whose enable is tied high, through which the
# layout's timer passes no edge. Sign-off's clock check times them.
CLOCK_TIED_SINKS :=

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# $(1) name, $(2) command: the output is kept in $(CHECKS)/NAME.txt and shown.
define run_check
@mkdir -p $(CHECKS)
@$(2) > $(CHECKS)/$(1).txt 2>&1; status=$$?; cat $(CHECKS)/$(1).txt; exit $$status
endef

CHECK_SCAN  = $(PYTHON) scripts/check_scan.py --config $(CHECK_CONFIG) --bench tests/scan/scan_shift_tb.sv \
              --models $(SRAM_MODELS) --sim "$(FOUR_STATE_SIM)"
CHECK_XPROP = $(PYTHON) scripts/check_xprop.py --design $(CHECK_DESIGN) --config $(CHECK_CONFIG) \
              --models $(SRAM_MODELS) --bench tests/xprop/xprop_tb.sv --sim "$(FOUR_STATE_SIM)" \
              --reset-ns $(RESET_MIN_NS)
CHECK_POWER = $(PYTHON) scripts/check_power.py --design $(CHECK_DESIGN) --config $(CHECK_CONFIG) \
              --models $(SRAM_MODELS) --wrapper tests/power/activity_dump.sv --sim "$(SIM)" \
              --tcl scripts/power_report.tcl --corner $(POWER_CORNER) --corners $(POWER_CORNERS) \
              --idle-max $(IDLE_POWER_MAX) --partial-max $(PARTIAL_POWER_MAX)$(if $(POWER_REFERENCE), \
              --reference $(POWER_REFERENCE) --full-share $(POWER_FULL_SHARE))
CHECK_CLOCKS = $(PYTHON) scripts/check_clocks.py --tcl scripts/clock_report.tcl --skew-max $(CLOCK_SKEW_MAX) \
              --lead-max $(CLOCK_LEAD_MAX) --port-skew-max $(CLOCK_PORT_SKEW_MAX) \
              $(if $(CLOCK_MACRO_OFFSET_MAX),--macro-offset-max $(CLOCK_MACRO_OFFSET_MAX)) \
              $(if $(CLOCK_CLOSED_SINKS),--closed '$(CLOCK_CLOSED_SINKS)') \
              $(if $(CLOCK_TIED_SINKS),--tied-open '$(CLOCK_TIED_SINKS)')
CHECK_UTIL  = $(PYTHON) scripts/check_utilization.py --config $(CHECK_CONFIG) --netlist $(CHECK_SYNTH)
CHECK_VT    = $(PYTHON) scripts/check_vt.py --config $(CHECK_CONFIG) $(if $(VT_MAX_SHARE),--max-share $(VT_MAX_SHARE))

check-scan:
	$(call run_check,scan,$(CHECK_SCAN) --netlist $(CHECK_NETLIST) --label "$(CHECK_LABEL)" --out $(CHECKS)/scan)

check-xprop:
	$(call run_check,xprop,$(CHECK_XPROP) --netlist $(CHECK_NETLIST) --label "$(CHECK_LABEL)" --out $(CHECKS)/xprop)

check-power:
	$(call run_check,power,$(CHECK_POWER) --netlist $(CHECK_NETLIST) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	    --label "$(CHECK_LABEL)" --layout "$(CHECK_LAYOUT)" --commit "$(LAYOUT_COMMIT)" --out $(CHECKS)/power)

# The power datasheet, from the results of the last check-power
power-table:
	$(PYTHON) scripts/power_table.py --results $(CHECKS)/power/results.json --out doc/power.rst

check-utilization:
	$(call run_check,utilization,$(CHECK_UTIL) --floorplan $(CHECK_FIRST) --final $(CHECK_DEF) \
	    --final-label "$(CHECK_LAYOUT)")

check-clocks:
	$(call run_check,clocks,$(CHECK_CLOCKS) --corners $(CLOCK_CORNERS) --def $(CHECK_DEF) \
	    $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --label "$(CHECK_LAYOUT)" --out $(CHECKS)/clocks)

check-vt:
	$(call run_check,vt,$(CHECK_VT) --def $(CHECK_DEF) --label "$(CHECK_LAYOUT)")

# Every check runs, whatever the others give, and the verdicts are listed. A
# failed check that signoff/pending lists as own:NAME:CHECK, with NAME that
# of the layout's sign-off configuration, is open rather than failed, and a
# listed check that passes must lose its row. The key starts with "own", so
# that the sign-off command takes the row for one of the project's own.
OWN_CHECKS      := scan xprop power utilization clocks vt enables
OWN_CHECKS_NAME ?= sddmm_engine

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	echo; \
	for check in $(OWN_CHECKS); do grep -h -m1 '^[A-Z]\+ \(PASS\|FAIL\):' $(CHECKS)/$$check.txt 2>/dev/null \
	    || echo "$$check: no verdict"; done; \
	listed=$$(sed -n 's/^own:$(OWN_CHECKS_NAME):\([a-z]*\)[[:space:]].*/\1/p' signoff/pending 2>/dev/null); \
	open=""; unlisted=""; stale=""; \
	for check in $$failed; do \
	    if echo "$$listed" | grep -qx "$$check"; then open="$$open $$check"; else unlisted="$$unlisted $$check"; fi; \
	done; \
	for check in $$listed; do \
	    case " $(OWN_CHECKS) " in *" $$check "*) echo " $$failed " | grep -q " $$check " || stale="$$stale $$check";; esac; \
	done; \
	if [ -n "$$open" ]; then echo "own checks open (signoff/pending):$$open"; fi; \
	if [ -n "$$stale" ]; then echo "own checks listed in signoff/pending but passing:$$stale"; fi; \
	if [ -n "$$unlisted" ]; then echo "own checks failed:$$unlisted"; fi; \
	if [ -n "$$unlisted$$stale" ]; then exit 1; fi

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each case damages one input of a check, made from this build's own, and
# the check must fail with the message on the case's first line. The X,
# power and clock cases damage what check-xprop, check-power and
# check-clocks wrote, so those run first. Each check must also fail, not
# pass, when its input is missing.
FAULTS := $(CHECKS)/faults

# $(1) fault name, $(2) message, $(3) command that must fail with it
define expect_fault
	@out=$(FAULTS)/$(1).txt; \
	if $(3) > $$out 2>&1; then echo "$(1): passed a damaged input"; exit 1; fi; \
	grep -qF -- "$(2)" $$out || { echo "$(1): no '$(2)'"; tail -3 $$out; exit 1; }; \
	echo "$(1): detected ($(2))"
endef

expect_of = $(shell sed -n '1s/^# expect: //p' tests/cases/$(1))
case_fault = $(call expect_fault,$(basename $(1)),$(call expect_of,$(1)),$(2))
missing = $(FAULTS)/missing

# $(1) clock case, $(2) report that it damages. The case gets a copy of the
# first corner's reports and is judged at that corner alone.
CLOCK_FAULT_CORNER = $(firstword $(CLOCK_CORNERS))
clock_reports = $(CHECKS)/clocks/$(CLOCK_FAULT_CORNER)
clock_case = $(FAULTS)/$(basename $(1))
define clock_fault
	@rm -rf $(clock_case) && mkdir -p $(clock_case)/$(CLOCK_FAULT_CORNER)
	@cp $(clock_reports)/clocks.txt $(clock_reports)/skew.txt $(clock_case)/$(CLOCK_FAULT_CORNER)
	@awk -f tests/cases/$(1) $(clock_reports)/$(2) > $(clock_case)/$(CLOCK_FAULT_CORNER)/$(2)
	$(call case_fault,$(1),$(CHECK_CLOCKS) --corners $(CLOCK_FAULT_CORNER) --reports $(clock_case) \
	    --out $(clock_case))
endef

check-faults:
	@mkdir -p $(FAULTS)
	@sed -f tests/cases/scan_chain_cut.sed $(CHECK_NETLIST) > $(FAULTS)/scan_chain_cut.v
	$(call case_fault,scan_chain_cut.sed,$(CHECK_SCAN) --netlist $(FAULTS)/scan_chain_cut.v --out $(FAULTS)/scan_cut)
	@sed -f tests/cases/scan_enable_tied.sed $(CHECK_NETLIST) > $(FAULTS)/scan_enable_tied.v
	$(call case_fault,scan_enable_tied.sed,$(CHECK_SCAN) --netlist $(FAULTS)/scan_enable_tied.v \
	    --out $(FAULTS)/scan_tied)
	@sed -f tests/cases/xprop_unknown_ack.sed $(CHECKS)/xprop/rtl_together.log > $(FAULTS)/rtl_together.log
	$(call case_fault,xprop_unknown_ack.sed,$(CHECK_XPROP) --logs $(FAULTS)/rtl_together.log --out $(FAULTS)/xprop)
	@awk -f tests/cases/power_idle_doubled.awk $(CHECKS)/power/idle.vcd > $(FAULTS)/idle.vcd
	@sed 's|"[^"]*/idle.vcd"|"$(abspath $(FAULTS))/idle.vcd"|' $(CHECKS)/power/windows.json > $(FAULTS)/doubled.json
	$(call case_fault,power_idle_doubled.awk,$(CHECK_POWER) --netlist $(CHECK_NETLIST) \
	    $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --corners $(POWER_CORNER) --windows $(FAULTS)/doubled.json \
	    --out $(FAULTS)/power_doubled)
	@sed -f tests/cases/power_idle_busy.sed $(CHECKS)/power/windows.json > $(FAULTS)/busy.json
	$(call case_fault,power_idle_busy.sed,$(CHECK_POWER) --netlist $(CHECK_NETLIST) \
	    $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --corners $(POWER_CORNER) --windows $(FAULTS)/busy.json \
	    --out $(FAULTS)/power_busy)
	@sed -f tests/cases/power_sram_enable_lost.sed $(CHECKS)/power/idle.vcd > $(FAULTS)/idle_no_enable.vcd
	@sed 's|"[^"]*/idle.vcd"|"$(abspath $(FAULTS))/idle_no_enable.vcd"|' $(CHECKS)/power/windows.json \
	    > $(FAULTS)/no_enable.json
	$(call case_fault,power_sram_enable_lost.sed,$(CHECK_POWER) --netlist $(CHECK_NETLIST) \
	    $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --corners $(POWER_CORNER) --windows $(FAULTS)/no_enable.json \
	    --out $(FAULTS)/power_no_enable)
	$(if $(POWER_REFERENCE),@$(MAKE) --no-print-directory check-power-reference-faults)
	@awk -f tests/cases/utilization_core_narrow.awk $(CHECK_FIRST) > $(FAULTS)/floorplan.def
	$(call case_fault,utilization_core_narrow.awk,$(CHECK_UTIL) --floorplan $(FAULTS)/floorplan.def \
	    --final $(CHECK_DEF))
	$(call clock_fault,clocks_late_leaves.awk,clocks.txt)
	$(call clock_fault,clocks_late_launch.awk,skew.txt)
	$(call clock_fault,clocks_port_register_early.awk,clocks.txt)
	$(call clock_fault,clocks_enable_lost.awk,clocks.txt)
	$(if $(CLOCK_MACRO_OFFSET_MAX),$(call clock_fault,$(CLOCK_MACRO_CASE),clocks.txt))
	@sed -f tests/cases/vt_all_slvt.sed $(CHECK_DEF) > $(FAULTS)/vt.def
	$(call case_fault,vt_all_slvt.sed,$(CHECK_VT) --def $(FAULTS)/vt.def)
	$(call expect_fault,scan_missing,SCAN FAIL: cannot run,$(CHECK_SCAN) --netlist $(missing).v --out $(missing))
	$(call expect_fault,xprop_missing,XPROP FAIL: cannot run,$(CHECK_XPROP) --netlist $(missing).v --out $(missing))
	$(call expect_fault,power_missing,POWER FAIL: cannot run,$(CHECK_POWER) --netlist $(missing).v --out $(missing))
	$(call expect_fault,utilization_missing,UTILIZATION FAIL: cannot run,$(CHECK_UTIL) \
	    --floorplan $(missing).def --final $(CHECK_DEF))
	$(call expect_fault,clocks_missing,CLOCKS FAIL: cannot run,$(CHECK_CLOCKS) --corners $(CLOCK_CORNERS) \
	    --def $(missing).def --out $(missing))
	$(call expect_fault,vt_missing,VT FAIL: cannot run,$(CHECK_VT) --def $(missing).def)
	@$(MAKE) --no-print-directory check-enables-faults
	$(call expect_fault,enables_missing,ENABLES FAIL: cannot run,FLOW_BUILD=$(missing) SCAN_ENABLE_STAGE=final \
	    SHIFT_SDC=constraints/shift.sdc $(call run_timing_check,scripts/scan_enable.tcl))

# ------------------------------------------------------------------------------
# Full-load bar faults
# ------------------------------------------------------------------------------

# The reference of each corner case is this build's own power results with
# one corner's full-load figure lowered, judged with every share at 1, so
# that the bar is crossed at that corner alone. The dumps of check-power are
# judged again, and the corner cases run side by side.
POWER_REFERENCE_CASES := power_reference_tt.awk power_reference_ss.awk power_reference_ff.awk
power_reference_faults = $(POWER_REFERENCE_CASES:%.awk=fault-%)
power_reference_args   = --netlist $(CHECK_NETLIST) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
                         --windows $(CHECKS)/power/windows.json --full-share $(addsuffix =1.00,$(POWER_CORNERS))

.PHONY: $(power_reference_faults)

$(power_reference_faults): fault-%:
	@mkdir -p $(FAULTS)
	@awk -f tests/cases/$*.awk $(CHECKS)/power/results.json > $(FAULTS)/$*.json
	$(call case_fault,$*.awk,$(CHECK_POWER) $(power_reference_args) --reference $(FAULTS)/$*.json --out $(FAULTS)/$*)

check-power-reference-faults:
	@mkdir -p $(FAULTS)
	$(call expect_fault,power_reference_missing,POWER FAIL: cannot run,$(CHECK_POWER) $(power_reference_args) \
	    --reference $(missing).json --out $(missing))
	@awk -f tests/cases/power_reference_window.awk $(CHECKS)/power/results.json > $(FAULTS)/power_reference_window.json
	$(call case_fault,power_reference_window.awk,$(CHECK_POWER) $(power_reference_args) \
	    --reference $(FAULTS)/power_reference_window.json --out $(FAULTS)/power_reference_window)
	@$(MAKE) --no-print-directory -j $(words $(power_reference_faults)) $(power_reference_faults)

# ------------------------------------------------------------------------------
# scan_en in shift mode
# ------------------------------------------------------------------------------

# The shift constraints must time scan_en into every SE pin against the
# pin's own clock, setup and hold, and leave no path from its arrival at the
# other clock, on the final layout or, before it, the placed one. One fault
# case holds scan_en by case analysis, the other drops the false paths of
# the other clock's arrival.
.PHONY: check-enables check-enables-faults
CHECK_ENABLES = FLOW_BUILD=$(CHECK_FLOW) SCAN_ENABLE_STAGE=$(if $(routed),final,place) \
                $(call run_timing_check,scripts/scan_enable.tcl)

check-enables:
	@mkdir -p $(CHECKS)
	@SHIFT_SDC=constraints/shift.sdc $(CHECK_ENABLES) > $(CHECKS)/enables.log 2>&1; status=$$?; \
	    { grep -m1 '^ENABLES' $(CHECKS)/enables.log || echo "ENABLES FAIL: cannot run: no verdict, $(CHECKS)/enables.log"; } \
	    > $(CHECKS)/enables.txt; cat $(CHECKS)/enables.txt; \
	    grep -q '^ENABLES PASS' $(CHECKS)/enables.txt && [ $$status -eq 0 ]

check-enables-faults:
	@mkdir -p $(FAULTS)/enables
	@cp constraints/common.sdc $(FAULTS)/enables/
	@sed -f tests/cases/shift_scan_en_held.sed constraints/shift.sdc > $(FAULTS)/enables/shift.sdc
	$(call case_fault,shift_scan_en_held.sed,SHIFT_SDC=$(FAULTS)/enables/shift.sdc $(CHECK_ENABLES))
	@sed -f tests/cases/shift_scan_en_crossing.sed constraints/shift.sdc > $(FAULTS)/enables/shift.sdc
	@! cmp -s constraints/shift.sdc $(FAULTS)/enables/shift.sdc || { echo "shift_scan_en_crossing: changes nothing"; exit 1; }
	$(call case_fault,shift_scan_en_crossing.sed,SHIFT_SDC=$(FAULTS)/enables/shift.sdc $(CHECK_ENABLES))
