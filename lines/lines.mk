# ==============================================================================
# lines.mk        release 3.0, the 256-line cache derivative
# ==============================================================================

LINES           := $(BUILD)/lines
LINES_SRC       := $(LINES)/src
LINES_FLOW      := $(LINES)/flow
LINES_DESIGN    := $(LINES)/design.json
LINES_PATCH     := lines/derivative.patch
LINES_SETTINGS  := flow/lines_256.tcl
LINES_SIGNOFF   := signoff/$(DESIGN)_256_lines.toml
LINES_LIMITS    := signoff/$(DESIGN)_256_lines.limits.toml
LINES_NAME      := $(DESIGN)_256_lines

.PHONY: lines-source lines-patch lines-cases lines-ci lines-unit signoff-lines lines-paths lines-trial lines-power-table \
        lines-clock-branches

lines-source: $(LINES_DESIGN)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 2.2's copy (the 1.1 patch, the grade's rewrites and the FILL_ERROR
# patch), then the derivative's patch over it. The derivative runs at the
# specification's period, which the copy's design.json keeps.
$(LINES)/source.sha256: flow-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) $(GRADE_PATCH) $(METAL_PATCH) $(LINES_PATCH) $(REPAIR_PATCH) scripts/eco_design.py \
	    > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(LINES_DESIGN): $(LINES)/source.sha256
	@echo "lines: patched copy in $(LINES_SRC)"
	@rm -rf $(LINES_SRC) && mkdir -p $(LINES_SRC)
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(LINES_SRC)
	@for patch in $(ECO_PATCH) $(GRADE_PATCH) $(METAL_PATCH); do \
	    patch -d $(LINES_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@patch -d $(LINES_SRC) -p1 --quiet --no-backup-if-mismatch --remove-empty-files < $(LINES_PATCH)
	@patch -d $(LINES_SRC) -p1 --quiet --no-backup-if-mismatch < $(REPAIR_PATCH)
	@$(PYTHON) scripts/eco_design.py --copy $(LINES_SRC) --out $@

# The patch is written from a working copy of the sources beside an
# unchanged copy of release 2.2's (make lines-patch LINES_BASE=... LINES_WORK=...).
LINES_BASE ?=
LINES_WORK ?=

lines-patch:
	@test -d "$(LINES_BASE)" -a -d "$(LINES_WORK)" || { echo "lines-patch: give LINES_BASE and LINES_WORK"; exit 1; }
	@cd $(LINES_BASE)/.. && diff -ruN --exclude='*.pyc' --exclude=__pycache__ --exclude=.pytest_cache \
	    $(notdir $(LINES_BASE)) $(notdir $(LINES_WORK)) \
	    | sed -E -e 's#^diff -ruN .* [^ /]+/([^ ]+) [^ /]+/[^ ]+$$#diff -ruN a/\1 b/\1#' \
	        -e 's#^--- [^/]+/([^\t]+)\t.*#--- a/\1#' -e 's#^\+\+\+ [^/]+/([^\t]+)\t.*#+++ b/\1#' \
	    > $(CURDIR)/$(LINES_PATCH); test $$? -le 1
	@echo "$$(grep -c '^diff ' $(LINES_PATCH)) files in $(LINES_PATCH)"

# The derivative's own data sets stand in tests/cases/lines of the checkout,
# where its bench reads them from the project's root as the released bench
# reads tests/cases/bench. They are written by the copy's generator.
lines-cases: $(LINES_DESIGN)
	@cd $(LINES_SRC) && $(PYTHON) tb/gen_cases.py
	@for file in $(LINES_SRC)/tests/cases/bench/*.hex; do \
	    cmp -s $$file tests/cases/bench/$$(basename $$file) || { echo "lines-cases: $$file differs from the released set"; exit 1; }; \
	done
	@mkdir -p tests/cases/lines && cp $(LINES_SRC)/tests/cases/lines/*.hex tests/cases/lines/
	@echo "lines-cases: $$(ls tests/cases/lines | wc -l) data sets in tests/cases/lines"

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# The released flow in the derivative's folder with its own settings, die
# and checks' targets. Clock targets at 943 ps ("Design Specification of the
# 256-line derivative", section 4): the miss path's 806 ps of logic leave 64 ps of the 870 for
# register skew and for the tag macros' clock after the miss entries, the
# enable logic's 300 ps leave a root gate lead of 570 ps, and a port register
# keeps within 5% of the period. The floorplan check holds the die to the
# outline goal of the derivative's limits.
LINES_SKEW_MAX       ?= 64
LINES_ENV  = FLOW_SETTINGS=$(LINES_SETTINGS)
LINES_VARS = FLOW=$(LINES_FLOW) DESIGN_JSON=$(LINES_DESIGN) SIGNOFF=$(LINES_SIGNOFF) \
             FLOORPLAN_LIMITS=$(LINES_LIMITS) \
             FLOORPLAN_CASES="$(LINES_FLOORPLAN_CASES)" EARLY_OUT=$(BUILD)/signoff/lines_early \
             SIGNOFF_OUT=$(BUILD)/signoff_lines CHECKS=$(LINES)/checks CHECK_FLOW=$(LINES_FLOW) \
             CHECK_DESIGN=$(LINES_DESIGN) SRAM_MODELS="$(LINES_MODELS)" \
             CLOCK_SKEW_MAX=clk=$(LINES_SKEW_MAX) CLOCK_LEAD_MAX=clk=570 CLOCK_PORT_SKEW_MAX="clk=47 reg_clk=500" \
             CLOCK_MACRO_OFFSET_MAX="u_tag_lookup.u_tag0.u_macro:u_miss_ctrl.*=$(LINES_SKEW_MAX) \
                                     u_tag_lookup.u_tag1.u_macro:u_miss_ctrl.*=$(LINES_SKEW_MAX)" \
             CLOCK_TIED_SINKS='spare_c*_flop*/CLK' SPARES_ARGS="--gate-enable high" SPARES_FAULT_ARGS="--gate-enable high" \
             SPARES_ENABLE_CASE=spares_gate_enable_low.sed SPARES_REMOVED_CASE=lines_spares_cluster_removed.sed SPARES_REACH_CASE=lines_spares_north_removed.sed \
             CLOCK_MACRO_CASE=lines_clocks_tag_macro_late.awk \
             OWN_CHECKS_NAME=$(LINES_NAME) OWN_CHECKS="$(OWN_CHECKS) spares" \
             FLOORPLAN_AFTER=spares CTS_AFTER=spares_hold
LINES_MAKE = $(LINES_ENV) $(MAKE) --no-print-directory $(LINES_VARS)
LINES_MODELS = $(sort $(wildcard $(LINES_SRC)/rtl/models/*.sv))

# The released bank case names the releases' bank macro. The wide die lies
# above the outline goal, which the released cases never reach.
LINES_FLOORPLAN_CASES = $(filter-out %bank_turned.sed,$(wildcard tests/cases/floorplan_*.sed)) \
                        tests/cases/lines_floorplan_bank_turned.sed tests/cases/lines_floorplan_die_wide.sed

LINES_STEPS := synth floorplan place cts groute route eco final layout-views picture equiv check-floorplan \
               check-floorplan-faults ci-early own-checks check-faults signoff-base check-clocks check-power \
               check-scan check-xprop check-utilization check-vt check-spares check-spares-faults

.PHONY: $(addprefix lines-,$(LINES_STEPS))

$(addprefix lines-,$(LINES_STEPS)): lines-%: $(LINES_DESIGN)
	@$(LINES_MAKE) $*

lines-views: lines-layout-views

# ------------------------------------------------------------------------------
# Trial routes
# ------------------------------------------------------------------------------

# The flow to global route with another channel width between the banks of
# each pair (make lines-trial CHANNEL=24), in a folder of its own. The
# settings are a copy with only the width changed.
CHANNEL ?= 24
LINES_TRIAL = $(LINES)/trial_$(CHANNEL)

lines-trial: $(LINES_DESIGN)
	@mkdir -p $(LINES_TRIAL)
	@sed 's/^set channel_width .*/set channel_width        $(CHANNEL).0/' $(LINES_SETTINGS) > $(LINES_TRIAL)/settings.tcl.new
	@grep -q '^set channel_width        $(CHANNEL).0$$' $(LINES_TRIAL)/settings.tcl.new
	@cmp -s $(LINES_TRIAL)/settings.tcl.new $(LINES_TRIAL)/settings.tcl || mv $(LINES_TRIAL)/settings.tcl.new $(LINES_TRIAL)/settings.tcl
	@FLOW_SETTINGS=$(LINES_TRIAL)/settings.tcl $(MAKE) --no-print-directory $(LINES_VARS) FLOW=$(LINES_TRIAL)/flow \
	    CHECK_FLOW=$(LINES_TRIAL)/flow groute

# ------------------------------------------------------------------------------
# Worst paths by group
# ------------------------------------------------------------------------------

lines-paths:
	@mkdir -p $(LINES_FLOW)/paths
	@export $(LINES_ENV) FLOW_BUILD=$(LINES_FLOW) PATH_STAGE=$(PATH_STAGE) PATH_IDEAL=$(PATH_IDEAL) PATH_SCAN_HELD=$(PATH_SCAN_HELD) \
	    PATH_OUT=$(LINES_FLOW)/paths/$(PATH_STAGE)$(if $(PATH_IDEAL),_ideal)$(if $(PATH_SCAN_HELD),_held).tsv; \
	    $(call run_layout_script,paths,$(LINES_FLOW),scripts/path_groups.tcl) \
	    || { tail -20 $(LINES_FLOW)/paths/paths.log; exit 1; }
	@$(PYTHON) scripts/path_table.py $(LINES_FLOW)/paths/$(PATH_STAGE)$(if $(PATH_IDEAL),_ideal)$(if $(PATH_SCAN_HELD),_held).tsv

# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

# The clock path of each register of the pair that set the register skew
# before the gated branches were balanced, and the valid and LRU leaf gate
# against its registers, at each corner of the final layout
LINES_BRANCH_REGISTERS = u_tag_lookup.line_valid\[98\]$$_SDFFE_PP0P_ u_miss_ctrl.parked$$_SDFF_PP0_
LINES_BRANCH_GATES     = u_tag_lookup.u_line_state_gate.u_cell

lines-clock-branches:
	@mkdir -p $(LINES)/checks/branches
	@for corner in SS FF; do \
	    export $(LINES_ENV) CHECK_CORNER=$$corner CHECK_DEF=$(LINES_FLOW)/final/$(DESIGN).def \
	        CHECK_SPEF=$(LINES_FLOW)/final/$(DESIGN).spef BRANCH_REGISTERS='$(LINES_BRANCH_REGISTERS)' \
	        BRANCH_GATES='$(LINES_BRANCH_GATES)'; \
	    $(call run_timing_check,scripts/clock_branches.tcl) > $(LINES)/checks/branches/$$corner.log 2>&1 \
	        || { tail -5 $(LINES)/checks/branches/$$corner.log; exit 1; }; \
	    grep -v '^\[\|^read \|^generated-by\|^$$' $(LINES)/checks/branches/$$corner.log \
	        | tee $(LINES)/checks/branches/$$corner.txt; \
	done

# ------------------------------------------------------------------------------
# CI and sign-off
# ------------------------------------------------------------------------------

# CI's part: the derivative's lock, design and bench, then its flow through
# global placement with the equivalence of the placed netlist, the floorplan
# check with its fault cases and the early sign-off on the placed layout.
lines-ci: $(LINES_DESIGN)
	signoff run $(LINES_SIGNOFF) -j 8 --out $(BUILD)/signoff/lines_function --only lock,design,bench
	@$(LINES_MAKE) -j 1 place equiv check-floorplan check-floorplan-faults ci-early

# The sign-off command and the own checks on the final layout, then every
# own check's fault cases, then the hand-off views' check and the mutant
# survivors' lockstep runs. Each runs whatever the others give.
signoff-lines: $(LINES_DESIGN)
	-@$(LINES_MAKE) signoff-base; echo $$? > $(BUILD)/signoff_lines.status
	-@$(LINES_MAKE) check-faults check-spares-faults; echo $$? > $(BUILD)/lines_faults.status
	-@$(MAKE) --no-print-directory lines-check-views lines-check-views-faults lines-survivors lines-survivors-control; \
	    echo $$? > $(BUILD)/lines_views.status
	@test "$$(cat $(BUILD)/signoff_lines.status) $$(cat $(BUILD)/lines_faults.status) $$(cat $(BUILD)/lines_views.status)" \
	    = "0 0 0"

# The derivative's power datasheet, from the results of its last power check
lines-power-table:
	$(PYTHON) scripts/power_table.py --results $(LINES)/checks/power/results.json --out doc/power_256_lines.rst \
	    --title "sddmm_engine release 3.0: Power" --check lines-check-power --table-target lines-power-table \
	    --sram fakeram7_256x256=6.00 fakeregfile_64x64=1.50 fakeram7_64x28=1.00 --sram-period 0.943
