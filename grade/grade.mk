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

.PHONY: grade-source grade-ci grade-early grade-own-checks signoff-grade

grade-source: $(GRADE_DESIGN)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The 1.1 patched copy, then the grade's RTL rewrites over it
$(GRADE)/source.sha256: flow-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) $(GRADE_PATCH) scripts/eco_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DESIGN): $(GRADE)/source.sha256
	@echo "grade: patched copy in $(GRADE_SRC)"
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(GRADE_SRC)
	@patch -d $(GRADE_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@if [ -s $(GRADE_PATCH) ]; then patch -d $(GRADE_SRC) -p1 --quiet --no-backup-if-mismatch < $(GRADE_PATCH); fi
	@$(PYTHON) scripts/eco_design.py --copy $(GRADE_SRC) --out $@ --period clk=$(GRADE_PERIOD_PS)e-3

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# The released flow runs again in the grade's folder, with the grade's period,
# settings and checks' targets, and the 1.0 floorplan's outline and pins.
# Clock targets at 833 ps: the miss path's budget leaves the register skew
# GRADE_SKEW_MAX, the enable logic's 300 ps leave the root gate a lead of
# 763 - 300 = 463 ps, and a port register keeps within 5% of the period.
GRADE_SKEW_MAX  ?= 90
GRADE_ENV        = SDDMM_CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_SETTINGS=$(GRADE_SETTINGS) \
                   FLOW_OUTLINE_DEF=$(FLOORPLAN_DEF)
GRADE_VARS       = FLOW=$(GRADE_FLOW) DESIGN_JSON=$(GRADE_DESIGN) SIGNOFF=$(GRADE_SIGNOFF) \
                   FLOORPLAN_LIMITS=signoff/$(DESIGN)_1200.limits.toml EARLY_OUT=$(BUILD)/signoff/grade_early \
                   SIGNOFF_OUT=$(BUILD)/signoff_grade CHECKS=$(GRADE)/checks CHECK_FLOW=$(GRADE_FLOW) \
                   CHECK_DESIGN=$(GRADE_DESIGN) CLOCK_SKEW_MAX=clk=$(GRADE_SKEW_MAX) CLOCK_LEAD_MAX=clk=463 \
                   CLOCK_PORT_SKEW_MAX="clk=41 reg_clk=500"
GRADE_MAKE       = $(GRADE_ENV) $(MAKE) --no-print-directory $(GRADE_VARS)

GRADE_STEPS := synth floorplan place cts groute route eco final views picture equiv check-floorplan \
               check-floorplan-faults ci-early own-checks check-faults signoff-base

$(addprefix grade-,$(GRADE_STEPS)): grade-%: $(GRADE_DESIGN) $(FLOORPLAN_DEF)
	@$(GRADE_MAKE) $*

# ------------------------------------------------------------------------------
# Worst paths by group
# ------------------------------------------------------------------------------

# The 20 worst endpoints of each group at a stage of the grade's layout
# (make grade-paths PATH_STAGE=groute), as the worst-path records list them.
PATH_STAGE ?= groute

grade-paths:
	@mkdir -p $(GRADE_FLOW)/paths
	@export $(GRADE_ENV) FLOW_BUILD=$(GRADE_FLOW) PATH_STAGE=$(PATH_STAGE) PATH_OUT=$(GRADE_FLOW)/paths/$(PATH_STAGE).tsv; \
	    $(call run_layout_script,paths,$(GRADE_FLOW),scripts/path_groups.tcl) \
	    || { tail -20 $(GRADE_FLOW)/paths/paths.log; exit 1; }
	@$(PYTHON) scripts/path_table.py $(GRADE_FLOW)/paths/$(PATH_STAGE).tsv
