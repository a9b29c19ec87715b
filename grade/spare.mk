# ==============================================================================
# spare.mk        release 2.1, the grade with spares and recovery
# ==============================================================================

SPARE           := $(BUILD)/spare
SPARE_FLOW      := $(SPARE)/flow
SPARE_SETTINGS  := flow/grade_1200_spare.tcl
SPARE_SIGNOFF   := signoff/$(DESIGN)_1200_spare.toml
SPARE_NAME      := $(DESIGN)_1200-spare
SPARE_CHECKS    := spares recovery leakage shift

# SLVT share of release 2.0's layout, which 2.1 must stay below
SPARE_SLVT_MAX  := 0.1227

.PHONY: spare-ci signoff-spare spare-compare spare-power-table spare-views spare-paths

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# The grade's sources and period, run again in a folder of its own with the
# 2.1 settings. Spare clusters are added to the floorplan, their clocked
# cells are held once the tree stands, and the leakage recovery swaps run on
# the database after the routed ECO. The clock targets are the grade's.
SPARE_ENV  = SDDMM_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_SETTINGS=$(SPARE_SETTINGS) \
             FLOW_OUTLINE_DEF=$(FLOORPLAN_DEF)
SPARE_VARS = FLOW=$(SPARE_FLOW) DESIGN_JSON=$(GRADE_DESIGN) SIGNOFF=$(SPARE_SIGNOFF) \
             FLOORPLAN_LIMITS=signoff/$(DESIGN)_1200.limits.toml EARLY_OUT=$(BUILD)/signoff/spare_early \
             SIGNOFF_OUT=$(BUILD)/signoff_spare CHECKS=$(SPARE)/checks CHECK_FLOW=$(SPARE_FLOW) \
             CHECK_DESIGN=$(GRADE_DESIGN) CLOCK_SKEW_MAX=clk=$(GRADE_SKEW_MAX) CLOCK_LEAD_MAX=clk=463 \
             CLOCK_PORT_SKEW_MAX="clk=41 reg_clk=500" \
             CLOCK_MACRO_OFFSET_MAX=u_tag_lookup.u_tag.u_macro:u_miss_ctrl.*=$(GRADE_TAG_OFFSET_MAX) \
             CLOCK_CLOSED_SINKS='spare_c*_flop*/CLK' OWN_CHECKS_NAME=$(SPARE_NAME) OWN_CHECKS="$(OWN_CHECKS) $(SPARE_CHECKS)" VT_MAX_SHARE=$(SPARE_SLVT_MAX) \
             FLOORPLAN_AFTER=spares CTS_AFTER=spares_hold ECO_AFTER="recover recover_shift"
SPARE_MAKE = $(SPARE_ENV) $(MAKE) --no-print-directory $(SPARE_VARS)

SPARE_STEPS := synth floorplan place cts groute route eco final layout-views picture equiv check-floorplan \
               check-floorplan-faults ci-early own-checks check-faults signoff-base check-clocks check-power \
               check-scan check-xprop check-utilization check-vt check-spares check-recovery check-leakage \
               check-shift check-shift-fault check-spare-faults check-spares-faults leakage-table

.PHONY: $(addprefix spare-,$(SPARE_STEPS))

$(addprefix spare-,$(SPARE_STEPS)): spare-%: $(GRADE_DESIGN) $(FLOORPLAN_DEF)
	@$(SPARE_MAKE) $*

spare-views: spare-layout-views

# ------------------------------------------------------------------------------
# Spare flops in shift mode
# ------------------------------------------------------------------------------

# Sign-off's timer takes a spare flop gate, whose enable is tied low, as
# closed in shift mode too, so the chain inputs behind the spare flops are
# timed in no mode there. The layout's timer passes the clock with the test
# enable held high, and times those paths on the final layout instead.
CHECK_SHIFT = FLOW_BUILD=$(CHECK_FLOW) $(call run_timing_check,scripts/spare_shift.tcl)

# The timer's log stays beside the verdict. A run without a verdict line fails.
shift_verdict = $(1) > $(2).log 2>&1; status=$$?; grep -m1 '^SHIFT' $(2).log \
                || { echo "SHIFT FAIL: cannot run: no verdict (exit $$status), $(2).log"; exit 2; }; exit $$status

check-shift:
	@mkdir -p $(CHECKS)
	@$(call shift_verdict,SHIFT_SDC=constraints/shift.sdc SHIFT_OUT=$(CHECKS)/shift $(CHECK_SHIFT),$(CHECKS)/shift) > $(CHECKS)/shift.txt; \
	    status=$$?; cat $(CHECKS)/shift.txt; exit $$status

check-shift-fault:
	@mkdir -p $(FAULTS)/shift
	@cp constraints/common.sdc $(FAULTS)/shift/
	@sed -f tests/cases/shift_spare_gate_closed.sed constraints/shift.sdc > $(FAULTS)/shift/shift.sdc
	$(call case_fault,shift_spare_gate_closed.sed,SHIFT_SDC=$(FAULTS)/shift/shift.sdc SHIFT_OUT=$(FAULTS)/shift $(CHECK_SHIFT))
	$(call expect_fault,shift_missing,SHIFT FAIL: cannot run,FLOW_BUILD=$(FAULTS)/missing SHIFT_SDC=constraints/shift.sdc SHIFT_OUT=$(FAULTS)/shift \
	    $(call run_timing_check,scripts/spare_shift.tcl))

# ------------------------------------------------------------------------------
# CI and sign-off
# ------------------------------------------------------------------------------

# CI's part: the flow through placement with the equivalence of the placed
# netlist, the early sign-off, the floorplan check and the spare check with
# its fault cases on the placed layout. The function is 2.0's, whose lock,
# design and bench grade-ci runs.
spare-ci: $(GRADE_DESIGN) $(FLOORPLAN_DEF)
	@$(SPARE_MAKE) place equiv check-floorplan ci-early check-spares check-spares-faults

# The sign-off command and the own checks on the final layout, then every
# own check's fault cases. Each runs whatever the others give.
signoff-spare: $(GRADE_DESIGN) $(FLOORPLAN_DEF)
	-@$(SPARE_MAKE) signoff-base; echo $$? > $(BUILD)/signoff_spare.status
	-@$(SPARE_MAKE) check-faults check-spare-faults check-shift-fault; echo $$? > $(BUILD)/spare_faults.status
	@test "$$(cat $(BUILD)/signoff_spare.status) $$(cat $(BUILD)/spare_faults.status)" = "0 0"

# The views against release 2.0's: the LEF line by line, and the Liberty
# arcs that moved by 1 ps or more at each corner
spare-compare: $(GRADE_DESIGN) $(FLOORPLAN_DEF)
	@$(GRADE_MAKE) layout-views
	@$(SPARE_MAKE) layout-views
	@$(PYTHON) scripts/compare_views.py --lef $(GRADE_FLOW)/views/$(DESIGN).lef $(SPARE_FLOW)/views/$(DESIGN).lef \
	    $(foreach corner,ss ff,--liberty $(GRADE_FLOW)/views/$(DESIGN)_$(corner).lib $(SPARE_FLOW)/views/$(DESIGN)_$(corner).lib) \
	    > $(SPARE)/views_compare.txt || { cat $(SPARE)/views_compare.txt; exit 1; }
	@cat $(SPARE)/views_compare.txt

# Release 2.1's power datasheet, from the results of its last power check
spare-power-table:
	$(PYTHON) scripts/power_table.py --results $(SPARE)/checks/power/results.json --out doc/power_1200_spare.rst \
	    --title "sddmm_engine release 2.1: Power" --check spare-check-power --table-target spare-power-table \
	    --sram fakeram_256x128=3.40 fakeregfile_64x64=1.70 fakeram7_64x28=1.14 --sram-period 0.833

# The 20 worst endpoints of each group at a stage of release 2.1's layout,
# as grade-paths gives them for 2.0 (make spare-paths PATH_STAGE=final)
spare-paths:
	@mkdir -p $(SPARE_FLOW)/paths
	@export $(SPARE_ENV) FLOW_BUILD=$(SPARE_FLOW) PATH_STAGE=$(PATH_STAGE) PATH_IDEAL=$(PATH_IDEAL) PATH_SCAN_HELD=$(PATH_SCAN_HELD) \
	    PATH_OUT=$(SPARE_FLOW)/paths/$(PATH_STAGE)$(if $(PATH_IDEAL),_ideal)$(if $(PATH_SCAN_HELD),_held).tsv; \
	    $(call run_layout_script,paths,$(SPARE_FLOW),scripts/path_groups.tcl) \
	    || { tail -20 $(SPARE_FLOW)/paths/paths.log; exit 1; }
	@$(PYTHON) scripts/path_table.py $(SPARE_FLOW)/paths/$(PATH_STAGE)$(if $(PATH_IDEAL),_ideal)$(if $(PATH_SCAN_HELD),_held).tsv
