# ==============================================================================
# compact.mk        release 4.0, the 256-line derivative on a compact outline
# ==============================================================================

COMPACT          := $(BUILD)/compact
COMPACT_SRC      := $(COMPACT)/src
COMPACT_FLOW     := $(COMPACT)/flow
COMPACT_DESIGN   := $(COMPACT)/design.json
COMPACT_SETTINGS := flow/compact_256.tcl
COMPACT_SIGNOFF  := signoff/$(DESIGN)_256_compact.toml
COMPACT_LIMITS   := signoff/$(DESIGN)_256_compact.limits.toml
COMPACT_NAME     := $(DESIGN)_256_compact

.PHONY: compact-source compact-sources compact-sources-faults compact-ci signoff-compact compact-trial compact-paths compact-power-table

compact-source: $(COMPACT_DESIGN)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 3.0's patched copy, taken whole into the compact build's own
# folder. Function, RTL and bench are release 3.0's.
$(COMPACT)/source.sha256: $(LINES_DESIGN)
	@mkdir -p $(@D)
	@cd $(LINES_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(CURDIR)/$@.$$$$.new; \
	    if cmp -s $(CURDIR)/$@.$$$$.new $(CURDIR)/$@; then rm $(CURDIR)/$@.$$$$.new; else mv $(CURDIR)/$@.$$$$.new $(CURDIR)/$@; fi

$(COMPACT_DESIGN): $(COMPACT)/source.sha256
	@echo "compact: release 3.0's copy in $(COMPACT_SRC)"
	@rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	@tar -C $(LINES_SRC) -cf - . | tar -xf - -C $(COMPACT_SRC)
	@$(PYTHON) scripts/eco_design.py --copy $(COMPACT_SRC) --out $@

# Every file that the compact build's design names, RTL, models, bench,
# specification and protocol model, must equal the file of the same name in
# release 3.0's copy, and both designs must name the same files.
compact-sources: $(COMPACT_DESIGN)
	$(PYTHON) scripts/compare_sources.py --design $(COMPACT_DESIGN) --root $(COMPACT_SRC) \
	    --reference $(LINES_DESIGN) --reference-root $(LINES_SRC)

# A copy with one changed RTL file must fail the comparison, and a design
# whose named file is missing must stop it.
COMPACT_SOURCES_CASE = tests/cases/compact_sources_rtl_changed.sed

compact-sources-faults: $(COMPACT_DESIGN)
	@rm -rf $(COMPACT)/faults/src && mkdir -p $(COMPACT)/faults && cp -r $(COMPACT_SRC) $(COMPACT)/faults/src
	@sed -i -f $(COMPACT_SOURCES_CASE) $(COMPACT)/faults/src/rtl/tag_lookup.sv
	@$(PYTHON) scripts/eco_design.py --copy $(COMPACT)/faults/src --out $(COMPACT)/faults/design.json
	@expect=$$(sed -n '1s/^# expect: //p' $(COMPACT_SOURCES_CASE)); \
	    $(PYTHON) scripts/compare_sources.py --design $(COMPACT)/faults/design.json --root $(COMPACT)/faults/src \
	        --reference $(LINES_DESIGN) --reference-root $(LINES_SRC) > $(COMPACT)/faults/sources.txt 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "compact_sources_rtl_changed: the check gave exit $$status"; exit 1; fi; \
	    grep -qF -- "$$expect" $(COMPACT)/faults/sources.txt || { echo "compact_sources_rtl_changed: no '$$expect'"; exit 1; }; \
	    echo "compact_sources_rtl_changed: detected ($$expect)"
	@rm $(COMPACT)/faults/src/rtl/tag_lookup.sv
	@$(PYTHON) scripts/compare_sources.py --design $(COMPACT)/faults/design.json --root $(COMPACT)/faults/src \
	    --reference $(LINES_DESIGN) --reference-root $(LINES_SRC) > $(COMPACT)/faults/missing.txt 2>&1; status=$$?; \
	    if [ $$status -ne 2 ]; then echo "missing source: the check gave exit $$status"; exit 1; fi
	@echo "missing source: detected ($$(head -1 $(COMPACT)/faults/missing.txt))"

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# The derivative's flow in the compact folder with its own settings, die and
# checks' targets. On this floorplan the miss path leaves 85 ps with ideal
# clocks, more than the 64 ps of its budget, so the register skew bound stays
# 64 ps ("Design Specification of the compact derivative", section 4).
COMPACT_SKEW_MAX ?= 64
COMPACT_ENV  = FLOW_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_VARS = FLOW=$(COMPACT_FLOW) DESIGN_JSON=$(COMPACT_DESIGN) SIGNOFF=$(COMPACT_SIGNOFF) \
               FLOORPLAN_LIMITS=$(COMPACT_LIMITS) \
               FLOORPLAN_CASES="$(COMPACT_FLOORPLAN_CASES)" EARLY_OUT=$(BUILD)/signoff/compact_early \
               SIGNOFF_OUT=$(BUILD)/signoff_compact CHECKS=$(COMPACT)/checks CHECK_FLOW=$(COMPACT_FLOW) \
               CHECK_DESIGN=$(COMPACT_DESIGN) SRAM_MODELS="$(COMPACT_MODELS)" \
               CLOCK_SKEW_MAX=clk=$(COMPACT_SKEW_MAX) CLOCK_LEAD_MAX=clk=570 CLOCK_PORT_SKEW_MAX="clk=47 reg_clk=500" \
               CLOCK_MACRO_OFFSET_MAX="u_tag_lookup.u_tag0.u_macro:u_miss_ctrl.*=$(COMPACT_SKEW_MAX) \
                                       u_tag_lookup.u_tag1.u_macro:u_miss_ctrl.*=$(COMPACT_SKEW_MAX)" \
               CLOCK_TIED_SINKS='spare_c*_flop*/CLK' SPARES_ARGS="--gate-enable high" SPARES_FAULT_ARGS="--gate-enable high" \
               SPARES_ENABLE_CASE=spares_gate_enable_low.sed SPARES_REMOVED_CASE=compact_spares_cluster_removed.sed \
               SPARES_REACH_CASE=$(COMPACT_REACH_CASE) \
               CLOCK_MACRO_CASE=lines_clocks_tag_macro_late.awk \
               OWN_CHECKS_NAME=$(COMPACT_NAME) OWN_CHECKS="$(OWN_CHECKS) spares" \
               FLOORPLAN_AFTER=spares CTS_AFTER=spares_hold
COMPACT_MAKE   = $(COMPACT_ENV) $(MAKE) --no-print-directory $(COMPACT_VARS)
COMPACT_MODELS = $(sort $(wildcard $(COMPACT_SRC)/rtl/models/*.sv))
COMPACT_REACH_CASE ?= compact_spares_north_removed.sed

# The compact die has no lower goal, so the released tall die and the
# derivative's wide die are replaced by cases drawn against its own goal and
# fixed start.
COMPACT_FLOORPLAN_CASES = $(filter-out %bank_turned.sed %die_tall.sed,$(wildcard tests/cases/floorplan_*.sed)) \
                          tests/cases/lines_floorplan_bank_turned.sed $(wildcard tests/cases/compact_floorplan_*.sed)

COMPACT_STEPS := synth floorplan place cts groute route eco final layout-views picture equiv equiv-routed check-floorplan \
                 check-floorplan-faults ci-early own-checks check-faults signoff-base check-clocks check-power \
                 check-scan check-xprop check-utilization check-vt check-spares check-spares-faults

.PHONY: $(addprefix compact-,$(COMPACT_STEPS))

$(addprefix compact-,$(COMPACT_STEPS)): compact-%: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $*

compact-views: compact-layout-views

# ------------------------------------------------------------------------------
# Trial outlines
# ------------------------------------------------------------------------------

# The flow to global route with an arrangement or outline of its own (make
# compact-trial TRIAL=skid_band_26000), in a folder of its own. The trial's
# settings are the compact settings edited by compact/trials/TRIAL.sed.
TRIAL ?= skid_band_26900
COMPACT_TRIAL = $(COMPACT)/trial_$(TRIAL)

compact-trial: $(COMPACT_DESIGN)
	@test -f compact/trials/$(TRIAL).sed || { echo "compact-trial: no compact/trials/$(TRIAL).sed"; exit 1; }
	@mkdir -p $(COMPACT_TRIAL)
	@sed -f compact/trials/$(TRIAL).sed $(COMPACT_SETTINGS) > $(COMPACT_TRIAL)/settings.tcl.new
	@cmp -s $(COMPACT_TRIAL)/settings.tcl.new $(COMPACT_TRIAL)/settings.tcl \
	    && rm $(COMPACT_TRIAL)/settings.tcl.new || mv $(COMPACT_TRIAL)/settings.tcl.new $(COMPACT_TRIAL)/settings.tcl
	@FLOW_SETTINGS=$(COMPACT_TRIAL)/settings.tcl $(MAKE) --no-print-directory $(COMPACT_VARS) FLOW=$(COMPACT_TRIAL)/flow \
	    CHECK_FLOW=$(COMPACT_TRIAL)/flow groute

# ------------------------------------------------------------------------------
# Worst paths by group
# ------------------------------------------------------------------------------

# PATH_STAGE names the stage, and TRIAL a trial outline's folder instead of
# the compact flow's.
PATHS_FLOW     = $(if $(filter command line,$(origin TRIAL)),$(COMPACT_TRIAL)/flow,$(COMPACT_FLOW))
PATHS_SETTINGS = $(if $(filter command line,$(origin TRIAL)),$(COMPACT_TRIAL)/settings.tcl,$(COMPACT_SETTINGS))
PATHS_TABLE    = $(PATHS_FLOW)/paths/$(PATH_STAGE)$(if $(PATH_IDEAL),_ideal)$(if $(PATH_SCAN_HELD),_held).tsv

compact-paths:
	@mkdir -p $(PATHS_FLOW)/paths
	@export FLOW_SETTINGS=$(PATHS_SETTINGS) FLOW_BUILD=$(PATHS_FLOW) PATH_STAGE=$(PATH_STAGE) PATH_IDEAL=$(PATH_IDEAL) \
	    PATH_SCAN_HELD=$(PATH_SCAN_HELD) PATH_OUT=$(PATHS_TABLE); \
	    $(call run_layout_script,paths,$(PATHS_FLOW),scripts/path_groups.tcl) \
	    || { tail -20 $(PATHS_FLOW)/paths/paths.log; exit 1; }
	@$(PYTHON) scripts/path_table.py $(PATHS_TABLE)

# ------------------------------------------------------------------------------
# CI and sign-off
# ------------------------------------------------------------------------------

# CI's part: the compact build reads release 3.0's sources byte for byte,
# whose function checks the derivative's part runs, then the compact flow
# through global placement with the equivalence of the placed netlist, the
# floorplan check with its fault cases and the early sign-off on the placed
# layout, which release 4.1 takes whole with release 4.0's settings.
compact-ci: $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory compact-sources compact-sources-faults
	@$(COMPACT_MAKE) -j 1 place equiv check-floorplan check-floorplan-faults ci-early
	@$(MAKE) --no-print-directory compact-power-ci

# The sign-off command and the own checks on the final layout, then every
# own check's fault cases, then the hand-off views' check. Each runs
# whatever the others give.
signoff-compact: $(COMPACT_DESIGN)
	-@$(MAKE) --no-print-directory compact-sources compact-sources-faults; echo $$? > $(BUILD)/compact_sources.status
	-@$(COMPACT_MAKE) signoff-base; echo $$? > $(BUILD)/signoff_compact.status
	-@$(COMPACT_MAKE) check-faults check-spares-faults equiv-routed; echo $$? > $(BUILD)/compact_faults.status
	-@$(MAKE) --no-print-directory compact-check-views compact-check-views-faults; \
	    echo $$? > $(BUILD)/compact_views.status
	@cd $(BUILD) && test "$$(cat compact_sources.status signoff_compact.status compact_faults.status compact_views.status)" \
	    = "$$(printf '0\n0\n0\n0')"

# The compact derivative's power datasheet, from the results of its last
# power check
compact-power-table:
	$(PYTHON) scripts/power_table.py --results $(COMPACT)/checks/power/results.json --out doc/power_256_compact.rst \
	    --title "sddmm_engine release 4.0: Power" --check compact-check-power --table-target compact-power-table \
	    --sram fakeram7_256x256=6.00 fakeregfile_64x64=1.50 fakeram7_64x28=1.00 --sram-period 0.943
