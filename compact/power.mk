# ==============================================================================
# power.mk        release 4.1, full-load power recovery of release 4.0
# ==============================================================================

POWER          := $(BUILD)/compact_power
POWER_FLOW     := $(POWER)/flow
POWER_SETTINGS := $(POWER)/settings.tcl
POWER_SIGNOFF  := signoff/$(DESIGN)_256_compact_power.toml
POWER_NAME     := $(DESIGN)_256_compact-power

.PHONY: compact-power-settings compact-power-settings-faults signoff-compact-power compact-power-breakdown

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Release 4.0's settings, then the recovery's own
$(POWER_SETTINGS): $(COMPACT_SETTINGS) flow/compact_256_power.tcl
	@mkdir -p $(@D)
	@cat $^ > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# Release 4.0's synthesis, floorplan and placement, taken whole, then the
# clock tree, routing and ECO with the recovery settings. The own checks
# judge full-load power against release 4.0's last power check.
POWER_FULL_SHARE := TT=0.90 SS=1.00 FF=1.00
POWER_MAKE = FLOW_SETTINGS=$(POWER_SETTINGS) $(MAKE) --no-print-directory $(COMPACT_VARS) \
             FLOW=$(POWER_FLOW) PLACED_FROM=$(COMPACT_FLOW) SIGNOFF=$(POWER_SIGNOFF) \
             EARLY_OUT=$(BUILD)/signoff/compact_power_early SIGNOFF_OUT=$(BUILD)/signoff_compact_power \
             CHECKS=$(POWER)/checks CHECK_FLOW=$(POWER_FLOW) OWN_CHECKS_NAME=$(POWER_NAME) \
             POWER_REFERENCE=$(COMPACT)/checks/power/results.json POWER_FULL_SHARE="$(POWER_FULL_SHARE)"

POWER_STEPS := cts groute route eco final layout-views picture equiv-routed own-checks check-faults signoff-base \
               check-clocks check-power check-scan check-xprop check-utilization check-vt check-spares \
               check-spares-faults

.PHONY: $(addprefix compact-power-,$(POWER_STEPS))

$(addprefix compact-power-,$(POWER_STEPS)): compact-power-%: $(COMPACT_DESIGN) $(POWER_SETTINGS)
	@$(COMPACT_MAKE) place
	@$(POWER_MAKE) $*

compact-power-views: compact-power-layout-views

# ------------------------------------------------------------------------------
# Equal through global placement
# ------------------------------------------------------------------------------

# No setting that the steps through global placement read may differ from
# release 4.0's, and the placed database must be 4.0's, byte for byte.
POWER_EARLY_SCRIPTS = $(sort $(filter %.tcl,$(synth_inputs) $(floorplan_inputs) $(place_inputs)) flow/spares.tcl)
POWER_COMPARE_SETTINGS = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/compare_settings.py --config flow/config.tcl \
                         --reference $(COMPACT_SETTINGS) --scripts $(POWER_EARLY_SCRIPTS)
POWER_SETTINGS_CASE = tests/cases/power_settings_place_density.sed

compact-power-settings: $(POWER_SETTINGS)
	$(POWER_COMPARE_SETTINGS) --candidate $(POWER_SETTINGS)

compact-power-settings-faults: $(POWER_SETTINGS)
	@mkdir -p $(POWER)/faults
	@sed -f $(POWER_SETTINGS_CASE) $(POWER_SETTINGS) > $(POWER)/faults/settings.tcl
	@expect=$$(sed -n '1s/^# expect: //p' $(POWER_SETTINGS_CASE)); \
	    $(POWER_COMPARE_SETTINGS) --candidate $(POWER)/faults/settings.tcl > $(POWER)/faults/settings.txt 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "power_settings_place_density: the check gave exit $$status"; exit 1; fi; \
	    grep -qF -- "$$expect" $(POWER)/faults/settings.txt || { echo "power_settings_place_density: no '$$expect'"; exit 1; }; \
	    echo "power_settings_place_density: detected ($$expect)"
	@$(POWER_COMPARE_SETTINGS) --candidate $(POWER)/faults/missing.tcl > $(POWER)/faults/settings_missing.txt 2>&1; \
	    status=$$?; if [ $$status -ne 2 ]; then echo "missing settings: the check gave exit $$status"; exit 1; fi
	@echo "missing settings: detected ($$(tail -1 $(POWER)/faults/settings_missing.txt))"

# CI's part: the settings and the placement taken whole, whose proof,
# floorplan check and early sign-off the compact part gives
compact-power-ci: $(COMPACT_DESIGN) $(POWER_SETTINGS)
	@$(MAKE) --no-print-directory compact-power-settings compact-power-settings-faults
	@$(POWER_MAKE) place
	@cmp $(COMPACT_FLOW)/place/$(DESIGN).odb $(POWER_FLOW)/place/$(DESIGN).odb \
	    && echo "placement: $(POWER_FLOW)/place equals $(COMPACT_FLOW)/place"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Release 4.0's view checks on release 4.1's views, and its LEF against
# 4.0's, since 4.1 drops into 4.0's place
POWER_VIEWS_MAKE = $(MAKE) --no-print-directory COMPACT_FLOW=$(POWER_FLOW) COMPACT_SETTINGS=$(POWER_SETTINGS) \
                   COMPACT_VIEWS_OUT=$(POWER)/checks/views
POWER_COMPARE_LEF = $(PYTHON) scripts/compare_lef.py --reference $(COMPACT_FLOW)/views/$(DESIGN).lef
POWER_LEF_CASE = tests/cases/power_lef_pin_moved.sed

.PHONY: compact-power-check-views compact-power-lef compact-power-lef-faults

compact-power-check-views: $(POWER_SETTINGS)
	@$(POWER_VIEWS_MAKE) compact-check-views compact-check-views-faults

compact-power-lef:
	$(POWER_COMPARE_LEF) --lef $(POWER_FLOW)/views/$(DESIGN).lef

compact-power-lef-faults:
	@mkdir -p $(POWER)/faults
	@sed -f $(POWER_LEF_CASE) $(POWER_FLOW)/views/$(DESIGN).lef > $(POWER)/faults/pin_moved.lef
	@! cmp -s $(POWER_FLOW)/views/$(DESIGN).lef $(POWER)/faults/pin_moved.lef \
	    || { echo "power_lef_pin_moved: the case changes nothing in the LEF"; exit 1; }
	@expect=$$(sed -n '1s/^# expect: //p' $(POWER_LEF_CASE)); \
	    $(POWER_COMPARE_LEF) --lef $(POWER)/faults/pin_moved.lef > $(POWER)/faults/lef.txt 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "power_lef_pin_moved: the check gave exit $$status"; exit 1; fi; \
	    grep -qF -- "$$expect" $(POWER)/faults/lef.txt || { echo "power_lef_pin_moved: no '$$expect'"; exit 1; }; \
	    echo "power_lef_pin_moved: detected ($$expect)"
	@$(POWER_COMPARE_LEF) --lef $(POWER)/faults/missing.lef > $(POWER)/faults/lef_missing.txt 2>&1; \
	    status=$$?; if [ $$status -ne 2 ]; then echo "missing LEF: the check gave exit $$status"; exit 1; fi
	@echo "missing LEF: detected ($$(tail -1 $(POWER)/faults/lef_missing.txt))"

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# Each cell's power in the full-load window at TT, from the dump of the
# layout's last power check, for release 4.0 and release 4.1, and the tables
# by class and clock branch. The classes must add up to each check's figure.
# $(1) flow folder, $(2) checks folder, $(3) settings, $(4) output
power_breakdown = FLOW_SETTINGS=$(3) BREAKDOWN_CORNER=TT BREAKDOWN_OUT=$(4).tsv \
                  BREAKDOWN_NETLIST=$(1)/final/$(DESIGN).v BREAKDOWN_SPEF=$(1)/final/$(DESIGN).spef \
                  BREAKDOWN_VCD=$(2)/power/full.vcd openroad -no_init -exit scripts/power_breakdown.tcl > $(4).log 2>&1 \
                  || { tail -5 $(4).log; exit 1; }
full_load = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(1)/power/results.json"))["power"]["TT"]["full"]["standard_mw"])')

compact-power-breakdown:
	@mkdir -p $(POWER)/breakdown
	@$(call power_breakdown,$(COMPACT_FLOW),$(COMPACT)/checks,$(COMPACT_SETTINGS),$(POWER)/breakdown/compact) & \
	    $(call power_breakdown,$(POWER_FLOW),$(POWER)/checks,$(POWER_SETTINGS),$(POWER)/breakdown/power) & wait
	$(PYTHON) scripts/power_breakdown.py --table 4.0=$(POWER)/breakdown/compact.tsv 4.1=$(POWER)/breakdown/power.tsv \
	    --total 4.0=$(call full_load,$(COMPACT)/checks) 4.1=$(call full_load,$(POWER)/checks)

# ------------------------------------------------------------------------------
# Ideal-clock slack of the miss path and the control strip
# ------------------------------------------------------------------------------

# The register skew bound and the spares' reach rest on the miss path and
# the control strip keeping the skew bound's 64 ps with ideal clocks, so the
# recovery must leave them that.
POWER_IDEAL_TABLE  = $(POWER_FLOW)/paths/final_ideal.tsv
POWER_IDEAL_GROUPS = "From the tag macros" "Lookup and miss control" "Into the control strip" "Out of the control strip"
POWER_CHECK_IDEAL  = $(PYTHON) scripts/check_ideal_slack.py --min $(COMPACT_SKEW_MAX) --groups $(POWER_IDEAL_GROUPS)
POWER_IDEAL_CASE   = tests/cases/power_ideal_miss_low.awk

.PHONY: compact-power-ideal compact-power-ideal-faults

$(POWER_IDEAL_TABLE): $(POWER_FLOW)/final/$(DESIGN).def scripts/path_groups.tcl $(POWER_SETTINGS)
	@$(MAKE) --no-print-directory compact-paths COMPACT_FLOW=$(POWER_FLOW) COMPACT_SETTINGS=$(POWER_SETTINGS) \
	    PATH_STAGE=final PATH_IDEAL=1 > /dev/null

compact-power-ideal: $(POWER_IDEAL_TABLE)
	@mkdir -p $(POWER)/checks
	@$(POWER_CHECK_IDEAL) --table $< > $(POWER)/checks/ideal.txt 2>&1; status=$$?; cat $(POWER)/checks/ideal.txt; exit $$status

compact-power-ideal-faults: $(POWER_IDEAL_TABLE)
	@mkdir -p $(POWER)/faults
	@awk -f $(POWER_IDEAL_CASE) $< > $(POWER)/faults/ideal.tsv
	@expect=$$(sed -n '1s/^# expect: //p' $(POWER_IDEAL_CASE)); \
	    $(POWER_CHECK_IDEAL) --table $(POWER)/faults/ideal.tsv > $(POWER)/faults/ideal.txt 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "power_ideal_miss_low: the check gave exit $$status"; exit 1; fi; \
	    grep -qF -- "$$expect" $(POWER)/faults/ideal.txt || { echo "power_ideal_miss_low: no '$$expect'"; exit 1; }; \
	    echo "power_ideal_miss_low: detected ($$expect)"
	@$(POWER_CHECK_IDEAL) --table $(POWER)/faults/missing.tsv > $(POWER)/faults/ideal_missing.txt 2>&1; \
	    status=$$?; if [ $$status -ne 2 ]; then echo "missing path table: the check gave exit $$status"; exit 1; fi
	@echo "missing path table: detected ($$(tail -1 $(POWER)/faults/ideal_missing.txt))"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The power check's bars need release 4.0's last power check, which make
# signoff runs ahead of this one.
$(COMPACT)/checks/power/results.json:
	@$(COMPACT_MAKE) check-power

# The settings held equal, the sign-off command and the own checks on the
# final layout, every own check's fault cases, the routed equivalence, the
# ideal-clock slack, the hand-off views with the drop-in LEF, and the power
# breakdown against release 4.0. Each runs whatever the others give.
signoff-compact-power: $(COMPACT_DESIGN) $(POWER_SETTINGS) $(COMPACT)/checks/power/results.json
	-@$(MAKE) --no-print-directory compact-power-settings compact-power-settings-faults; \
	    echo $$? > $(BUILD)/compact_power_settings.status
	-@$(COMPACT_MAKE) place && $(POWER_MAKE) signoff-base; echo $$? > $(BUILD)/signoff_compact_power.status
	-@$(POWER_MAKE) check-faults check-spares-faults equiv-routed; echo $$? > $(BUILD)/compact_power_faults.status
	-@$(MAKE) --no-print-directory compact-power-ideal compact-power-ideal-faults; \
	    echo $$? > $(BUILD)/compact_power_ideal.status
	-@$(MAKE) --no-print-directory compact-power-check-views compact-power-lef compact-power-lef-faults; \
	    echo $$? > $(BUILD)/compact_power_views.status
	-@$(MAKE) --no-print-directory compact-power-breakdown; echo $$? > $(BUILD)/compact_power_breakdown.status
	@cd $(BUILD) && test "$$(cat compact_power_settings.status signoff_compact_power.status compact_power_faults.status \
	    compact_power_ideal.status compact_power_views.status compact_power_breakdown.status)" \
	    = "$$(printf '0\n0\n0\n0\n0\n0')"

# Release 4.1's power datasheet, with release 4.0's full-load figures beside
compact-power41-table:
	$(PYTHON) scripts/power_table.py --results $(POWER)/checks/power/results.json --out doc/power_256_compact_power.rst \
	    --title "sddmm_engine release 4.1: Power" --check compact-power-check-power --table-target compact-power41-table \
	    --sram fakeram7_256x256=6.00 fakeregfile_64x64=1.50 fakeram7_64x28=1.00 --sram-period 0.943 \
	    --reference $(COMPACT)/checks/power/results.json --reference-label "release 4.0"
