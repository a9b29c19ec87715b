# ==============================================================================
# grade.mk        the 833 ps grade, built beside releases 1.0 and 1.1
# ==============================================================================

GRADE           := $(BUILD)/grade
GRADE_SRC       := $(GRADE)/src
GRADE_FLOW      := $(GRADE)/flow
GRADE_DESIGN    := $(GRADE)/design.json
GRADE_PATCH     := grade/rewrites.patch
GRADE_SETTINGS  := flow/grade_1200.tcl
GRADE_SIGNOFF   := signoff/$(DESIGN)_1200.toml
GRADE_PERIOD_PS := 833

.PHONY: grade-source grade-ci signoff-grade grade-compare grade-power-table grade-paths grade-views

grade-source: $(GRADE_DESIGN)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The 1.1 patched copy, then the grade's RTL rewrites over it
$(GRADE)/source.sha256: flow-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) $(GRADE_PATCH) $(REPAIR_PATCH) scripts/eco_design.py > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(GRADE_DESIGN): $(GRADE)/source.sha256
	@echo "grade: patched copy in $(GRADE_SRC)"
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(GRADE_SRC)
	@patch -d $(GRADE_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@if [ -s $(GRADE_PATCH) ]; then patch -d $(GRADE_SRC) -p1 --quiet --no-backup-if-mismatch < $(GRADE_PATCH); fi
	@patch -d $(GRADE_SRC) -p1 --quiet --no-backup-if-mismatch < $(REPAIR_PATCH)
	@$(PYTHON) scripts/eco_design.py --copy $(GRADE_SRC) --out $@ --period clk=$(GRADE_PERIOD_PS)e-3

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# The released flow runs again in the grade's folder, with the grade's period,
# settings and checks' targets, and the 1.0 floorplan's outline and pins.
# Clock targets at 833 ps (design plan, section 8.2): the miss path's 710 ps
# of logic leave 53 ps of the 763 for register skew and for the tag macro's
# clock after the miss entries, the enable logic's 300 ps leave a root gate
# lead of 463 ps, and a port register keeps within 5% of the period.
GRADE_SKEW_MAX       ?= 53
GRADE_TAG_OFFSET_MAX ?= 53
GRADE_ENV        = SDDMM_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_SETTINGS=$(GRADE_SETTINGS) \
                   FLOW_OUTLINE_DEF=$(FLOORPLAN_DEF)
GRADE_VARS       = FLOW=$(GRADE_FLOW) DESIGN_JSON=$(GRADE_DESIGN) SIGNOFF=$(GRADE_SIGNOFF) \
                   FLOORPLAN_LIMITS=signoff/$(DESIGN)_1200.limits.toml EARLY_OUT=$(BUILD)/signoff/grade_early \
                   SIGNOFF_OUT=$(BUILD)/signoff_grade CHECKS=$(GRADE)/checks CHECK_FLOW=$(GRADE_FLOW) \
                   CHECK_DESIGN=$(GRADE_DESIGN) CLOCK_SKEW_MAX=clk=$(GRADE_SKEW_MAX) CLOCK_LEAD_MAX=clk=463 \
                   CLOCK_PORT_SKEW_MAX="clk=41 reg_clk=500" \
                   CLOCK_MACRO_OFFSET_MAX=u_tag_lookup.u_tag.u_macro:u_miss_ctrl.*=$(GRADE_TAG_OFFSET_MAX) \
                   OWN_CHECKS_NAME=$(DESIGN)_1200
GRADE_MAKE       = $(GRADE_ENV) $(MAKE) --no-print-directory $(GRADE_VARS)

GRADE_STEPS := synth floorplan place cts groute route eco final layout-views picture equiv check-floorplan \
               check-floorplan-faults ci-early own-checks check-faults signoff-base check-clocks check-power \
               check-scan check-xprop check-utilization check-vt

.PHONY: $(addprefix grade-,$(GRADE_STEPS))

$(addprefix grade-,$(GRADE_STEPS)): grade-%: $(GRADE_DESIGN) $(FLOORPLAN_DEF)
	@$(GRADE_MAKE) $*

grade-views: grade-layout-views

# ------------------------------------------------------------------------------
# Worst paths by group
# ------------------------------------------------------------------------------

# The 20 worst endpoints of each group at a stage of the grade's layout
# (make grade-paths PATH_STAGE=groute), as the worst-path records list them.
# PATH_IDEAL=1 keeps the clocks ideal.
PATH_STAGE ?= groute
PATH_IDEAL ?=
PATH_SCAN_HELD ?=

grade-paths:
	@mkdir -p $(GRADE_FLOW)/paths
	@export $(GRADE_ENV) FLOW_BUILD=$(GRADE_FLOW) PATH_STAGE=$(PATH_STAGE) PATH_IDEAL=$(PATH_IDEAL) PATH_SCAN_HELD=$(PATH_SCAN_HELD) \
	    PATH_OUT=$(GRADE_FLOW)/paths/$(PATH_STAGE)$(if $(PATH_IDEAL),_ideal)$(if $(PATH_SCAN_HELD),_held).tsv; \
	    $(call run_layout_script,paths,$(GRADE_FLOW),scripts/path_groups.tcl) \
	    || { tail -20 $(GRADE_FLOW)/paths/paths.log; exit 1; }
	@$(PYTHON) scripts/path_table.py $(GRADE_FLOW)/paths/$(PATH_STAGE)$(if $(PATH_IDEAL),_ideal)$(if $(PATH_SCAN_HELD),_held).tsv

# ------------------------------------------------------------------------------
# Proofs of the rewrites
# ------------------------------------------------------------------------------

# Each rewritten unit against its 1.1 unit, by sequential equivalence from the
# end of a reset with scan off. Each fault case damages one rewritten unit, and
# its proof must fail. Units are given as unit:clock port.
GRADE_UNITS  := tag_lookup:clk score_output:clk miss_ctrl:miss_clk fill_path:miss_clk edge_input:clk \
                src_buffer:clk csr:clk
GRADE_FAULTS := lookup_stale_compare:tag_lookup ports_score_stall_load:score_output ports_ar_stall_load:miss_ctrl \
                ports_r_count_without_ready:fill_path ports_edge_count_without_ready:edge_input \
                ports_src_beat_without_ready:src_buffer ports_counter_clear_lost:csr
GRADE_PROOFS := $(GRADE)/proofs
proof_common  = $(1)/sddmm_pkg.sv $(sort $(wildcard $(1)/mem/*.sv))
unit_of       = $(word 1,$(subst :, ,$(1)))
second_of     = $(word 2,$(subst :, ,$(1)))
clock_of      = $(call second_of,$(filter $(1):%,$(GRADE_UNITS)))

.PHONY: grade-proofs grade-proof-faults

grade-proofs: $(GRADE_DESIGN)
	@rm -rf $(GRADE_PROOFS)/pass
	@$(foreach unit,$(GRADE_UNITS),start=$$(date +%s); \
	  ( $(call run_sequential_proof,$(call unit_of,$(unit)),$(GRADE_PROOFS)/pass/$(call unit_of,$(unit)),\
	      $(call proof_common,$(ECO_SRC)/rtl) $(ECO_SRC)/rtl/$(call unit_of,$(unit)).sv,\
	      $(call proof_common,$(ECO_SRC)/rtl) $(GRADE_SRC)/rtl/$(call unit_of,$(unit)).sv,$(call second_of,$(unit))) ); \
	  status=$$?; echo "$(call unit_of,$(unit)): exit $$status in $$(( $$(date +%s) - start )) s, \
	  $$($(call proof_verdict,$(GRADE_PROOFS)/pass/$(call unit_of,$(unit))) | cut -c1-60)"; \
	  [ $$status -eq 0 ] || exit 1;)
	@echo "grade-proofs: $(words $(GRADE_UNITS)) rewritten units equal to release 1.1"

grade-proof-faults: $(GRADE_DESIGN)
	@rm -rf $(GRADE_PROOFS)/faults
	@$(foreach fault,$(GRADE_FAULTS),unit=$(call second_of,$(fault)); folder=$(GRADE_PROOFS)/faults/$(call unit_of,$(fault)); \
	  mkdir -p $$folder/src && sed -f tests/cases/$(call unit_of,$(fault)).sed $(GRADE_SRC)/rtl/$$unit.sv > $$folder/src/$$unit.sv; \
	  if cmp -s $(GRADE_SRC)/rtl/$$unit.sv $$folder/src/$$unit.sv; then echo "$(call unit_of,$(fault)): changes nothing"; exit 1; fi; \
	  ( $(call run_sequential_proof,$(call second_of,$(fault)),$$folder,\
	      $(call proof_common,$(ECO_SRC)/rtl) $(ECO_SRC)/rtl/$(call second_of,$(fault)).sv,\
	      $(call proof_common,$(ECO_SRC)/rtl) $$folder/src/$$unit.sv,$(call clock_of,$(call second_of,$(fault)))) ); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "$(call unit_of,$(fault)): exit $$status, not a disproof"; exit 1; fi; \
	  echo "$(call unit_of,$(fault)): detected (exit 1)";)
	@echo "grade-proof-faults: $(words $(GRADE_FAULTS)) damaged units told apart from release 1.1"

# ------------------------------------------------------------------------------
# Lockstep benches
# ------------------------------------------------------------------------------

# The rewritten units beside their 1.1 units, every output in every cycle,
# and each bench's fault cases
.PHONY: grade-unit

grade-unit: $(GRADE_DESIGN) $(ECO_DESIGN)
	@$(MAKE) --no-print-directory unit-lookup-lockstep unit-lookup-lockstep-fault unit-ports-lockstep \
	    unit-ports-lockstep-faults

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------

# CI's part: the grade's lock, design and bench, its proofs and lockstep
# benches, its flow through global placement with the equivalence of the
# placed netlist, the early sign-off and the floorplan check.
grade-ci: grade-proofs grade-proof-faults grade-unit $(FLOORPLAN_DEF)
	signoff run $(GRADE_SIGNOFF) -j 8 --out $(BUILD)/signoff/grade_function --only lock,design,bench
	@$(GRADE_MAKE) place equiv check-floorplan ci-early

# The sign-off command and the own checks on the grade's layout, as
# signoff-base runs them for release 1.0, then the proofs and benches of the
# rewrites. Each runs whatever the others give.
signoff-grade: $(GRADE_DESIGN) $(FLOORPLAN_DEF)
	-@$(GRADE_MAKE) signoff-base; echo $$? > $(BUILD)/signoff_grade.status
	-@$(MAKE) --no-print-directory grade-proofs grade-proof-faults grade-unit; echo $$? > $(BUILD)/grade_proofs.status
	@test "$$(cat $(BUILD)/signoff_grade.status) $$(cat $(BUILD)/grade_proofs.status)" = "0 0"

# The grade's views against those of the releases: the LEF line by line
# against 1.0's and 1.1's, and the Liberty arcs that moved by 1 ps or more at
# each corner against 1.1's.
grade-compare: $(GRADE_DESIGN) $(ECO_DESIGN) $(FLOORPLAN_DEF) $(VIEWS)
	@$(ECO_MAKE) layout-views
	@$(GRADE_MAKE) layout-views
	@$(PYTHON) scripts/compare_views.py --lef $(FLOW)/views/$(DESIGN).lef $(GRADE_FLOW)/views/$(DESIGN).lef \
	    > $(GRADE)/views_compare_1_0.txt || { cat $(GRADE)/views_compare_1_0.txt; exit 1; }
	@$(PYTHON) scripts/compare_views.py --lef $(ECO_FLOW)/views/$(DESIGN).lef $(GRADE_FLOW)/views/$(DESIGN).lef \
	    $(foreach corner,ss ff,--liberty $(ECO_FLOW)/views/$(DESIGN)_$(corner).lib $(GRADE_FLOW)/views/$(DESIGN)_$(corner).lib) \
	    > $(GRADE)/views_compare.txt || { cat $(GRADE)/views_compare.txt; exit 1; }
	@cat $(GRADE)/views_compare_1_0.txt $(GRADE)/views_compare.txt

# The grade's power datasheet, from the results of its last power check
grade-power-table:
	$(PYTHON) scripts/power_table.py --results $(GRADE)/checks/power/results.json --out doc/power_1200.rst \
	    --title "sddmm_engine 833 ps grade: Power" --check grade-check-power --table-target grade-power-table \
	    --sram fakeram_256x128=3.40 fakeregfile_64x64=1.70 fakeram7_64x28=1.14 --sram-period 0.833
