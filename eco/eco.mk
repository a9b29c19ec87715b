# ==============================================================================
# eco.mk        release 1.1, BUSY_CYCLES on release 1.0's outline
# ==============================================================================

ECO          := $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_FLOW     := $(ECO)/flow
ECO_DESIGN   := $(ECO)/design.json
ECO_PATCH    := eco/busy_cycles.patch
ECO_SIGNOFF  := signoff/$(DESIGN)_eco.toml

# The patch applies to a copy of these, which stay as released. The repairs'
# bench runs from the project's root on every copy, and stays out of them.
ECO_SOURCES   = design.json doc/interface.rst $(sort $(shell find rtl tb model tests -type f -not -path 'tests/unit/repairs/*'))

ECO_FINAL     := $(ECO_FLOW)/final/$(DESIGN).odb
ECO_FINAL_DEF := $(ECO_FLOW)/final/$(DESIGN).def
ECO_GDS       := $(ECO_FLOW)/final/$(DESIGN).gds
ECO_VIEWS     := $(subst $(FLOW)/,$(ECO_FLOW)/,$(VIEWS))

eco_design_info = $(shell $(PYTHON) scripts/design_info.py $(ECO_DESIGN) $(1) 2>/dev/null)

.PHONY: eco-source eco-ci eco-unit eco-compare signoff-eco

eco-source: $(ECO_DESIGN)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(ECO)/source.sha256: flow-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) $(REPAIR_PATCH) scripts/eco_design.py > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_DESIGN): $(ECO)/source.sha256
	@echo "ECO: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_SRC)
	@patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(REPAIR_PATCH)
	@$(PYTHON) scripts/eco_design.py --copy $(ECO_SRC) --out $@

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

# Release 1.0's flow and settings on the BUSY_CYCLES sources, in a folder of
# its own, with the 1.0 floorplan's outline and pins.
ECO_SETTINGS := flow/release_1_1.tcl
ECO_ENV  = FLOW_SETTINGS=$(ECO_SETTINGS) FLOW_OUTLINE_DEF=$(FLOORPLAN_DEF)
ECO_VARS = FLOW=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN) SIGNOFF=$(ECO_SIGNOFF) EARLY_OUT=$(BUILD)/signoff/eco_early \
           SIGNOFF_OUT=$(BUILD)/signoff_eco CHECKS=$(ECO)/checks CHECK_FLOW=$(ECO_FLOW) CHECK_DESIGN=$(ECO_DESIGN) \
           OWN_CHECKS_NAME=sddmm_engine-eco
ECO_MAKE = $(ECO_ENV) $(MAKE) --no-print-directory $(ECO_VARS)

ECO_STEPS := synth floorplan place cts groute route eco final layout-views picture equiv check-floorplan \
             check-floorplan-faults ci-early own-checks check-faults signoff-base check-clocks check-power \
             check-scan check-xprop check-utilization check-vt

.PHONY: $(addprefix eco-,$(ECO_STEPS))

$(addprefix eco-,$(ECO_STEPS)): eco-%: $(ECO_DESIGN) $(FLOORPLAN_DEF)
	@$(ECO_MAKE) $*

eco-layout: eco-final eco-layout-views
eco-views: eco-layout-views

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------

# CI's part: the lock, the patched design and its bench, the patched unit
# bench of the registers, then the flow through placement with the
# equivalence of the placed netlist, the floorplan check and the early
# sign-off.
eco-ci: eco-unit $(FLOORPLAN_DEF)
	signoff run $(ECO_SIGNOFF) -j 8 --out $(BUILD)/signoff/eco_function --only lock,design,bench
	@$(ECO_MAKE) place equiv check-floorplan ci-early

eco-unit: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tests/unit/interface/unit.mk unit-interface \
	    BUILD=$(abspath $(ECO)) SIM="$(SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    UNIT_INTERFACE_BENCHES=csr_tb UNIT_INTERFACE_EXTRA=

# The sign-off command and the own checks on the final layout, then every
# own check's fault cases. Each runs whatever the others give.
signoff-eco: $(ECO_DESIGN) $(FLOORPLAN_DEF)
	-@$(ECO_MAKE) signoff-base; echo $$? > $(BUILD)/signoff_eco.status
	-@$(ECO_MAKE) check-faults; echo $$? > $(BUILD)/eco_faults.status
	@test "$$(cat $(BUILD)/signoff_eco.status) $$(cat $(BUILD)/eco_faults.status)" = "0 0"

# The 1.1 views against those of 1.0: the LEF line by line, and the Liberty
# arcs that moved by 1 ps or more at each corner.
eco-compare: $(VIEWS) $(ECO_DESIGN) $(FLOORPLAN_DEF)
	@$(ECO_MAKE) layout-views
	@$(PYTHON) scripts/compare_views.py --lef $(FLOW)/views/$(DESIGN).lef $(ECO_FLOW)/views/$(DESIGN).lef \
	    $(foreach corner,ss ff,--liberty $(FLOW)/views/$(DESIGN)_$(corner).lib $(ECO_FLOW)/views/$(DESIGN)_$(corner).lib) \
	    > $(ECO)/views_compare.txt || { cat $(ECO)/views_compare.txt; exit 1; }
	@cat $(ECO)/views_compare.txt
