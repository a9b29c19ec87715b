# ==============================================================================
# metal.mk        release 2.2, FILL_ERROR on release 2.1's flow
# ==============================================================================

METAL          := $(BUILD)/metal
METAL_SRC      := $(METAL)/src
METAL_FLOW     := $(METAL)/flow
METAL_DESIGN   := $(METAL)/design.json
METAL_PATCH    := eco/fill_error.patch
METAL_SIGNOFF  := signoff/$(DESIGN)_1200_metal.toml
METAL_NAME     := $(DESIGN)_1200-metal
METAL_SETTINGS := $(METAL)/settings.tcl

METAL_FINAL     := $(METAL_FLOW)/final/$(DESIGN).odb
METAL_FINAL_DEF := $(METAL_FLOW)/final/$(DESIGN).def
METAL_GDS       := $(METAL_FLOW)/final/$(DESIGN).gds
METAL_VIEWS     := $(subst $(FLOW)/,$(METAL_FLOW)/,$(VIEWS))

.PHONY: metal-source metal-settings metal-layout metal-ci metal-unit

metal-source: $(METAL_DESIGN)
metal-settings: $(METAL_SETTINGS)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 2.1's copy (the 1.1 patch and the grade's rewrites), then the
# FILL_ERROR patch over it and the repairs
$(METAL)/source.sha256: flow-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) $(GRADE_PATCH) $(METAL_PATCH) $(REPAIR_PATCH) scripts/eco_design.py > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(METAL_DESIGN): $(METAL)/source.sha256
	@echo "metal: patched copy in $(METAL_SRC)"
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(METAL_SRC)
	@patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(GRADE_PATCH)
	@patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(METAL_PATCH)
	@patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(REPAIR_PATCH)
	@$(PYTHON) scripts/eco_design.py --copy $(METAL_SRC) --out $@ --period clk=$(GRADE_PERIOD_PS)e-3

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Release 2.1's settings, then those of 2.2. The file is rewritten only when
# its content changes, so that a stage is redone only for a new setting.
$(METAL_SETTINGS): flow-force
	@mkdir -p $(@D)
	@cat $(SPARE_SETTINGS) flow/grade_1200_metal.tcl > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# Release 2.1's flow on the FILL_ERROR sources, in a folder of its own, with
# the grade's period and clock targets and the 1.0 floorplan's outline and
# pins. Every spare cluster gate has its enable on the cluster's TIEHI, so
# the spare flops are clocked in both modes. They sit behind gates that the
# layout's timer passes no edge through, so the clock check leaves them out
# and sign-off's clock check times them.
METAL_CHECKS := scan xprop power utilization clocks vt enables spares recovery leakage equiv
METAL_ENV  = SDDMM_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_SETTINGS=$(METAL_SETTINGS) \
             FLOW_OUTLINE_DEF=$(FLOORPLAN_DEF)
METAL_VARS = FLOW=$(METAL_FLOW) DESIGN_JSON=$(METAL_DESIGN) SIGNOFF=$(METAL_SIGNOFF) \
             FLOORPLAN_LIMITS=signoff/$(DESIGN)_1200.limits.toml EARLY_OUT=$(BUILD)/signoff/metal_early \
             SIGNOFF_OUT=$(BUILD)/signoff_metal CHECKS=$(METAL)/checks CHECK_FLOW=$(METAL_FLOW) \
             CHECK_DESIGN=$(METAL_DESIGN) CLOCK_SKEW_MAX=clk=$(GRADE_SKEW_MAX) CLOCK_LEAD_MAX=clk=463 \
             CLOCK_PORT_SKEW_MAX="clk=41 reg_clk=500" \
             CLOCK_MACRO_OFFSET_MAX=u_tag_lookup.u_tag.u_macro:u_miss_ctrl.*=$(GRADE_TAG_OFFSET_MAX) \
             CLOCK_TIED_SINKS='spare_c*_flop*/CLK' SPARES_ARGS="--gate-enable high" SPARES_FAULT_ARGS="--gate-enable high" \
             SPARES_ENABLE_CASE=spares_gate_enable_low.sed \
             OWN_CHECKS_NAME=$(METAL_NAME) OWN_CHECKS="$(METAL_CHECKS)" VT_MAX_SHARE=$(SPARE_SLVT_MAX) \
             FLOORPLAN_AFTER=spares CTS_AFTER=spares_hold ECO_AFTER="recover recover_shift"
METAL_MAKE = $(METAL_ENV) $(MAKE) --no-print-directory $(METAL_VARS)

METAL_STEPS := synth floorplan place cts groute route eco final layout-views picture equiv check-floorplan \
               check-floorplan-faults ci-early own-checks check-faults signoff-base check-clocks check-power \
               check-scan check-xprop check-utilization check-vt check-spares check-recovery check-leakage \
               check-equiv check-spares-faults leakage-table

.PHONY: $(addprefix metal-,$(METAL_STEPS))

$(addprefix metal-,$(METAL_STEPS)): metal-%: $(METAL_DESIGN) $(METAL_SETTINGS) $(FLOORPLAN_DEF)
	@$(METAL_MAKE) $*

metal-layout: metal-final metal-layout-views
metal-views: metal-layout-views

# ------------------------------------------------------------------------------
# Routed equivalence
# ------------------------------------------------------------------------------

# The routed netlist against the RTL, as an own check with one verdict
# line. A missing netlist, or a proof that ends without an answer, fails.
.PHONY: check-equiv metal-equiv-fault

check-equiv:
	@mkdir -p $(CHECKS)
	@if [ ! -f $(FLOW)/final/$(DESIGN).v ]; then \
	    echo "EQUIV FAIL: cannot run: no routed netlist $(FLOW)/final/$(DESIGN).v"; \
	else \
	    $(MAKE) --no-print-directory equiv-routed > $(CHECKS)/equiv.log 2>&1; \
	    status=$$?; verdict=$(call equiv_verdict,$(ROUTED_EQUIV)); \
	    if [ $$status -eq 0 ] && [ -n "$$verdict" ]; then \
	        echo "EQUIV PASS: routed netlist equal to the RTL ($$verdict)"; \
	    elif [ -n "$$verdict" ]; then \
	        echo "EQUIV FAIL: routed netlist against the RTL: $$verdict, $(call equiv_log,$(ROUTED_EQUIV))"; \
	    else \
	        echo "EQUIV FAIL: cannot run: no verdict, $(CHECKS)/equiv.log"; \
	    fi; \
	fi > $(CHECKS)/equiv.txt; cat $(CHECKS)/equiv.txt; grep -q '^EQUIV PASS' $(CHECKS)/equiv.txt

# A missing netlist must fail the equivalence check.
metal-equiv-fault:
	@mkdir -p $(METAL)/checks/faults
	@if $(MAKE) --no-print-directory check-equiv FLOW=$(METAL)/checks/faults/missing CHECKS=$(METAL)/checks/faults/equiv \
	        > $(METAL)/checks/faults/equiv_missing.txt 2>&1; then \
	    echo "equiv_missing: passed a missing netlist"; exit 1; fi
	@grep -q 'EQUIV FAIL: cannot run' $(METAL)/checks/faults/equiv/equiv.txt \
	    || { echo "equiv_missing: no 'EQUIV FAIL: cannot run'"; exit 1; }
	@echo "equiv_missing: detected (EQUIV FAIL: cannot run)"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

METAL_SIGNOFF_OUT ?= $(BUILD)/signoff_metal

.PHONY: signoff-metal metal-compare

# The sign-off command and the own checks on the final layout, then every
# own check's fault cases and the FILL_ERROR faults of the bench. Each runs
# whatever the others give.
signoff-metal: $(METAL_DESIGN) $(METAL_SETTINGS) $(FLOORPLAN_DEF)
	-@$(METAL_MAKE) signoff-base; echo $$? > $(BUILD)/signoff_metal.status
	-@$(METAL_MAKE) check-faults check-spares-faults; echo $$? > $(BUILD)/metal_faults.status
	-@$(MAKE) --no-print-directory metal-equiv-fault metal-fill-error-fault; echo $$? > $(BUILD)/metal_bench_faults.status
	@test "$$(cat $(BUILD)/signoff_metal.status) $$(cat $(BUILD)/metal_faults.status) $$(cat $(BUILD)/metal_bench_faults.status)" \
	    = "0 0 0"

# The 2.2 views against those of 2.1: the LEF line by line, and the Liberty
# arcs that moved by 1 ps or more at each corner
metal-compare: $(METAL_DESIGN) $(METAL_SETTINGS) $(GRADE_DESIGN) $(FLOORPLAN_DEF)
	@$(SPARE_MAKE) layout-views
	@$(METAL_MAKE) layout-views
	@$(PYTHON) scripts/compare_views.py --lef $(SPARE_FLOW)/views/$(DESIGN).lef $(METAL_FLOW)/views/$(DESIGN).lef \
	    $(foreach corner,ss ff,--liberty $(SPARE_FLOW)/views/$(DESIGN)_$(corner).lib $(METAL_FLOW)/views/$(DESIGN)_$(corner).lib) \
	    > $(METAL)/views_compare.txt || { cat $(METAL)/views_compare.txt; exit 1; }
	@cat $(METAL)/views_compare.txt

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# CI's part: the lock, the patched design and its bench, the patched unit
# bench of the registers, then the flow through placement with the
# equivalence of the placed netlist, the floorplan check, the early sign-off
# and the spare check with its fault cases on the placed layout.
metal-ci: metal-unit $(METAL_SETTINGS) $(FLOORPLAN_DEF)
	signoff run $(METAL_SIGNOFF) -j 8 --out $(BUILD)/signoff/metal_function --only lock,design,bench
	@$(METAL_MAKE) place equiv check-floorplan ci-early check-spares check-spares-faults

metal-unit: $(METAL_DESIGN)
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f $(CURDIR)/tests/unit/interface/unit.mk unit-interface \
	    BUILD=$(abspath $(METAL)) SIM="$(SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    UNIT_INTERFACE_BENCHES=csr_tb UNIT_INTERFACE_EXTRA=

# ------------------------------------------------------------------------------
# FILL_ERROR faults
# ------------------------------------------------------------------------------

# Each case is a patch over the 2.2 copy, built into a copy of its own. The
# errors run of the damaged bench must fail with the message on the case's
# first line, and a case whose copy or bench cannot be built fails too.
METAL_FAULTS      := $(METAL)/faults
METAL_FAULT_CASES := fill_error_cluster_clock.patch fill_error_status_zero.patch
METAL_PERIOD_NS    = $(shell $(PYTHON) -c "import json; print(json.load(open('$(METAL_DESIGN)'))['clocks'][0]['period_ns'])")

.PHONY: metal-fill-error-fault

metal-fill-error-fault: $(METAL_DESIGN)
	@set -e; for case in $(METAL_FAULT_CASES); do \
	  name=$${case%.patch}; copy=$(abspath $(METAL_FAULTS))/$$name; log=$$copy/errors.log; \
	  expect=$$(sed -n '1s/^# expect: //p' tests/cases/$$case); \
	  test -n "$$expect" || { echo "$$name: no expected message"; exit 1; }; \
	  rm -rf $$copy && mkdir -p $$copy && cp -a $(METAL_SRC) $$copy/src; \
	  patch -d $$copy/src -p1 --quiet --no-backup-if-mismatch < tests/cases/$$case; \
	  $(MAKE) --no-print-directory -s -C $$copy/src -f tb/tb.mk $$copy/tb/bench \
	      BUILD=$$copy SIM="$(SIM)" PYTHON="$(PYTHON)"; \
	  $$copy/tb/bench +test=errors +period_ns=$(METAL_PERIOD_NS) > $$log 2>&1 < /dev/null || true; \
	  if grep -q '^BENCH PASS' $$log; then echo "$$name: passed a damaged copy, see $$log"; exit 1; fi; \
	  grep -qF -- "BENCH FAIL: $$expect" $$log || { echo "$$name: no '$$expect', see $$log"; exit 1; }; \
	  echo "$$name: detected ($$(grep -m1 -o 'BENCH FAIL: .*' $$log))"; \
	done

# ------------------------------------------------------------------------------
# Power datasheet
# ------------------------------------------------------------------------------

# Power of the spare flops' clock path (flops, cluster gates, the tree
# buffers behind the gates and the spare clock buffers) in each window of the
# last power check, at TT
METAL_POWER := $(METAL)/checks/power
.PHONY: metal-spare-clock-power
metal-spare-clock-power:
	@mkdir -p $(METAL)/checks/spare_clock_power
	@CHECK_OUT=$(abspath $(METAL))/checks/spare_clock_power CHECK_CORNER=TT \
	    CHECK_NETLIST=$(abspath $(METAL_POWER))/netlist.v CHECK_SPEF=$(abspath $(METAL_FLOW))/final/$(DESIGN).spef \
	    CHECK_WINDOWS="$(foreach window,full partial idle,$(window) $(abspath $(METAL_POWER))/$(window).vcd)" \
	    openroad -no_init -exit scripts/spare_clock_power.tcl > $(METAL)/checks/spare_clock_power/log.txt 2>&1 \
	    || { tail -5 $(METAL)/checks/spare_clock_power/log.txt; exit 1; }
	@$(PYTHON) scripts/spare_clock_power.py --reports $(METAL)/checks/spare_clock_power \
	    --full-mw $$($(PYTHON) -c "import json; print(json.load(open('$(METAL_POWER)/results.json'))['power']['TT']['full']['standard_mw'])")

# Release 2.2's power datasheet, from the results of its last power check
.PHONY: metal-power-table
metal-power-table:
	$(PYTHON) scripts/power_table.py --results $(METAL)/checks/power/results.json --out doc/power_1200_metal.rst \
	    --title "sddmm_engine release 2.2: Power" --check metal-own-checks --table-target metal-power-table \
	    --sram fakeram_256x128=3.40 fakeregfile_64x64=1.70 fakeram7_64x28=1.14 --sram-period 0.833
