# ==============================================================================
# flow.mk        synthesis and layout targets, from the RTL to GDS
# ==============================================================================

DESIGN_JSON ?= design.json
FLOW        := $(BUILD)/flow

design_info = $(shell test -f $(DESIGN_JSON) && $(PYTHON) scripts/design_info.py $(DESIGN_JSON) $(1))
RTL_TOP     = $(call design_info,top)
RTL_FILES   = $(call design_info,files)
RTL_INC     = $(call design_info,inc)
RTL_RESETS  = $(call design_info,resets)

SYNTH_NETLIST  := $(FLOW)/synth/$(DESIGN).v
FLOORPLAN_ODB  := $(FLOW)/floorplan/$(DESIGN).odb
FLOORPLAN_DEF  := $(FLOW)/floorplan/$(DESIGN).def
PLACE_ODB      := $(FLOW)/place/$(DESIGN).odb
PLACE_DEF      := $(FLOW)/place/$(DESIGN).def
PLACE_NETLIST  := $(FLOW)/place/$(DESIGN).v
CTS_ODB        := $(FLOW)/cts/$(DESIGN).odb
GROUTE_ODB     := $(FLOW)/groute/$(DESIGN).odb
ROUTE_ODB      := $(FLOW)/route/$(DESIGN).odb
ECO_ODB        := $(FLOW)/eco/$(DESIGN).odb
FINAL_ODB      := $(FLOW)/final/$(DESIGN).odb
FINAL_DEF      := $(FLOW)/final/$(DESIGN).def
FINAL_GDS      := $(FLOW)/final/$(DESIGN).gds
VIEWS          := $(addprefix $(FLOW)/views/$(DESIGN),.gds .lef _ss.lib _ff.lib .v _physical.v _ss.spef _ff.spef \
                  _func.sdc _shift.sdc)

.PHONY: floorplan equiv equiv-routed check-floorplan check-floorplan-faults flow-force

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)
cts: $(CTS_ODB)
groute: $(GROUTE_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_GDS)
views: $(VIEWS)

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# Each step is redone only when the content of its inputs, or a tool's
# version, changes. A stamp is rewritten only when its sums change.
SDC_FILES        = constraints/func.sdc constraints/common.sdc
synth_inputs     = $(DESIGN_JSON) $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INC))) $(SDC_FILES) \
                   tools/synth.tcl flow/config.tcl
floorplan_inputs = $(SYNTH_NETLIST) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/floorplan.tcl \
                   flow/pdn.tcl flow/scan_swap.tcl $(FLOW_OUTLINE_DEF) $(call after_scripts,floorplan)
place_inputs     = $(FLOORPLAN_ODB) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/place.tcl \
                   flow/clock_root.tcl flow/scan_stitch.tcl
cts_inputs       = $(PLACE_ODB) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/cts.tcl flow/clock_balance.tcl \
                   flow/power_recovery.tcl \
                   $(call after_scripts,cts)
groute_inputs    = $(CTS_ODB) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/groute.tcl
route_inputs     = $(GROUTE_ODB) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/route.tcl
eco_inputs       = $(ROUTE_ODB) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/eco.tcl flow/clock_balance.tcl \
                   flow/power_recovery.tcl \
                   $(call after_scripts,eco)
final_inputs     = $(ECO_ODB) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/final.tcl
gds_inputs       = $(FINAL_DEF) flow/config.tcl flow/stream_gds.py
views_inputs     = $(FINAL_ODB) $(FLOW)/final/$(DESIGN).spef $(SDC_FILES) constraints/shift.sdc flow/config.tcl \
                   flow/views.tcl

# A release may run scripts of its own after a step, on that step's saved
# database, which they save again (FLOORPLAN_AFTER=spares runs
# flow/spares.tcl after the floorplan). They join the step's stamp.
FLOORPLAN_AFTER ?=
CTS_AFTER       ?=
ECO_AFTER       ?=
floorplan_after  = $(FLOORPLAN_AFTER)
cts_after        = $(CTS_AFTER)
eco_after        = $(ECO_AFTER)
after_scripts    = $(foreach script,$($(1)_after),flow/$(script).tcl)

# $(1) step, $(2) flow folder: the step's after-scripts, each logged in a
# folder of its own
define run_after
$(foreach script,$($(1)_after),mkdir -p $(2)/$(script) && \
    { $(call run_layout,$(script),$(2)) || { tail -20 $(2)/$(script)/$(script).log; exit 1; }; } && \
    grep -h '^$(script)\|^spare\|^recovery' $(2)/$(script)/$(script).log && ) true
endef

# A trial outline takes its starting utilization from make's command line
# (UTILIZATION=0.40), never from a default. It joins the floorplan's stamp.
UTILIZATION ?=

PLACED_FROM ?=

# A speed grade runs this flow in a folder of its own, with its clock period
# (SDDMM_CLK_PERIOD_PS), its settings (FLOW_SETTINGS) and the released DEF
# whose outline and pins it keeps (FLOW_OUTLINE_DEF) in the environment.
# All three join the stamps.
$(FLOW)/%/inputs.sha256: flow-force
	@mkdir -p $(@D)
	@{ echo '$(SYNTHESIS_VERSION) $(LAYOUT_VERSION) $(if $(filter floorplan,$*),$(UTILIZATION))'; \
	   $(if $(SDDMM_CLK_PERIOD_PS),echo 'period $(SDDMM_CLK_PERIOD_PS) ps';) \
	   sha256sum $($*_inputs) tools/tools.mk $(FLOW_SETTINGS); } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

ifeq ($(PLACED_FROM),)
$(FLOW)/synth/inputs.sha256: | $(DESIGN_JSON)
$(FLOW)/floorplan/inputs.sha256: $(SYNTH_NETLIST)
$(FLOW)/place/inputs.sha256: $(FLOORPLAN_ODB)
endif
$(FLOW)/cts/inputs.sha256: $(PLACE_ODB)
$(FLOW)/groute/inputs.sha256: $(CTS_ODB)
$(FLOW)/route/inputs.sha256: $(GROUTE_ODB)
$(FLOW)/eco/inputs.sha256: $(ROUTE_ODB)
$(FLOW)/final/inputs.sha256: $(ECO_ODB)
$(FLOW)/gds/inputs.sha256: $(FINAL_DEF)
$(FLOW)/views/inputs.sha256: $(FINAL_ODB)

flow-force:

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

ifeq ($(PLACED_FROM),)
$(SYNTH_NETLIST): export SYNTH_TOP = $(RTL_TOP)
$(SYNTH_NETLIST): export SYNTH_FILES = $(RTL_FILES)
$(SYNTH_NETLIST): export SYNTH_INCLUDES = $(RTL_INC)
$(SYNTH_NETLIST): export SYNTH_RESETS = $(RTL_RESETS)
$(SYNTH_NETLIST): export SYNTH_OUT = $(FLOW)/synth
$(SYNTH_NETLIST): $(FLOW)/synth/inputs.sha256
	@echo "synthesis: $(RTL_TOP), log in $(FLOW)/synth/synth.log"
	@$(call run_synthesis,$(FLOW)/synth) || { tail -20 $(FLOW)/synth/synth.log; exit 1; }
	@grep -h '^cells' $(FLOW)/synth/synth.log

$(FLOORPLAN_ODB) $(FLOORPLAN_DEF) &: export FLOW_BUILD = $(FLOW)
$(FLOORPLAN_ODB) $(FLOORPLAN_DEF) &: export FLOW_UTILIZATION = $(UTILIZATION)
$(FLOORPLAN_ODB) $(FLOORPLAN_DEF) &: $(FLOW)/floorplan/inputs.sha256
	@echo "floorplan: log in $(FLOW)/floorplan/floorplan.log"
	@$(call run_layout,floorplan,$(FLOW)) || { rm -f $(FLOORPLAN_ODB); tail -20 $(FLOW)/floorplan/floorplan.log; exit 1; }
	@grep -h '^core\|^scan\|^macros' $(FLOW)/floorplan/floorplan.log
	@$(call run_after,floorplan,$(FLOW)) || { rm -f $(FLOORPLAN_ODB); exit 1; }

$(PLACE_ODB) $(PLACE_DEF) $(PLACE_NETLIST) &: export FLOW_BUILD = $(FLOW)
$(PLACE_ODB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(FLOW)/place/inputs.sha256
	@echo "placement: log in $(FLOW)/place/place.log"
	@$(call run_layout,place,$(FLOW)) || { rm -f $(PLACE_ODB); tail -20 $(FLOW)/place/place.log; exit 1; }
	@grep -h '^scan\|^flavours\|^placed' $(FLOW)/place/place.log

else
# A derivative that keeps another layout's placement (PLACED_FROM names that
# layout's flow folder) takes its synthesis, floorplan and placement whole,
# and runs its own steps from the clock tree on. The copy is redone when the
# placed database's content changes, and takes the time of copying, so that
# it stands newer than its stamp.
PLACED_FILES = synth/$(DESIGN).v floorplan/$(DESIGN).odb floorplan/$(DESIGN).def floorplan/$(DESIGN).v \
               place/$(DESIGN).odb place/$(DESIGN).def place/$(DESIGN).v

$(FLOW)/placed_from.sha256: flow-force
	@mkdir -p $(@D)
	@cd $(PLACED_FROM) && sha256sum $(PLACED_FILES) > $(CURDIR)/$@.$$$$.new; \
	    if cmp -s $(CURDIR)/$@.$$$$.new $(CURDIR)/$@; then rm $(CURDIR)/$@.$$$$.new; else mv $(CURDIR)/$@.$$$$.new $(CURDIR)/$@; fi

$(SYNTH_NETLIST) $(FLOORPLAN_ODB) $(FLOORPLAN_DEF) $(PLACE_ODB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(FLOW)/placed_from.sha256
	@echo "placement: taken from $(PLACED_FROM)"
	@for step in synth floorplan place; do rm -rf $(FLOW)/$$step && cp -R $(PLACED_FROM)/$$step $(FLOW)/$$step; done
	@cd $(FLOW) && sha256sum -c --quiet $(CURDIR)/$<
endif

# From the clock tree on, each step reads the database of the one before it
# and saves its own database and DEF. $(1) step, $(2) what it is called in
# messages, $(3) the lines of its log to show.
define layout_step
$$(FLOW)/$(1)/$$(DESIGN).odb $$(FLOW)/$(1)/$$(DESIGN).def &: export FLOW_BUILD = $$(FLOW)
$$(FLOW)/$(1)/$$(DESIGN).odb $$(FLOW)/$(1)/$$(DESIGN).def &: $$(FLOW)/$(1)/inputs.sha256
	@echo "$(2): log in $$(FLOW)/$(1)/$(1).log"
	@$$(call run_layout,$(1),$$(FLOW)) || { rm -f $$(FLOW)/$(1)/$$(DESIGN).odb; tail -20 $$(FLOW)/$(1)/$(1).log; exit 1; }
	@grep -h '$(3)' $$(FLOW)/$(1)/$(1).log
	@$$(call run_after,$(1),$$(FLOW)) || { rm -f $$(FLOW)/$(1)/$$(DESIGN).odb; exit 1; }
endef

$(eval $(call layout_step,cts,clock tree,^SRAM\|^[a-z_.]*: [0-9] clock pins\| timing: setup\|^Design area))
$(eval $(call layout_step,groute,global route,^overflow\| timing: setup))
$(eval $(call layout_step,route,detailed route,^route violations\| timing: setup))
$(eval $(call layout_step,eco,ECO,^eco\| timing: setup))
$(eval $(call layout_step,final,final,^Design area\| timing: setup))

# ------------------------------------------------------------------------------
# GDS and hand-off views
# ------------------------------------------------------------------------------

kit_files = $(shell echo 'source flow/config.tcl; puts [$(1)]' | FLOW_HOME=$(FLOW_HOME) tclsh)

# Every layout in the kit is offered. The SRAMs have none, so they stay empty
# cells that stand for their LEF, and the log names them.
$(FINAL_GDS): $(FLOW)/gds/inputs.sha256
	@echo "GDS: log in $(FLOW)/gds/gds.log"
	@$(PYTHON) flow/stream_gds.py --def $(FINAL_DEF) --out $@ \
	    --tech $(call kit_files,set layer_tech) \
	    $(addprefix --lef ,$(call kit_files,kit_lefs)) \
	    $(addprefix --gds ,$(wildcard $(call kit_files,set gds_dir)/*.gds)) \
	    --empty '$(subst $(eval) ,|,$(call kit_files,set sram_cells))' > $(FLOW)/gds/gds.log 2>&1 \
	    || { rm -f $@; tail -5 $(FLOW)/gds/gds.log; exit 1; }
	@cat $(FLOW)/gds/gds.log

$(FLOW)/views/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	@cp $< $@

# Each corner's timing model comes from a session that holds only that
# corner, and reads a copy of the functional constraints without driving
# cells. Each mode's constraints are written at the slow corner as sign-off
# reads them. The kit has one set of extraction rules, so both corners get
# the final extraction.
$(filter-out %.gds,$(VIEWS)) &: export FLOW_BUILD = $(FLOW)
$(filter-out %.gds,$(VIEWS)) &: $(FLOW)/views/inputs.sha256
	@echo "views: logs in $(FLOW)/views"
	@mkdir -p $(FLOW)/views/constraints
	@cp constraints/func.sdc $(FLOW)/views/constraints/
	@grep -v '^set_driving_cell' constraints/common.sdc > $(FLOW)/views/constraints/common.sdc
	@for corner in ss ff; do \
	    export FLOW_CORNER=$$corner FLOW_SDC=$(FLOW)/views/constraints/func.sdc; \
	    $(call run_layout,views,$(FLOW),_$$corner) || { tail -20 $(FLOW)/views/views_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	    export FLOW_CORNER=ss FLOW_MODE=$$mode FLOW_SDC=constraints/$$mode.sdc; \
	    $(call run_layout,views,$(FLOW),_$$mode) || { tail -20 $(FLOW)/views/views_$$mode.log; exit 1; }; \
	done
	@for corner in ss ff; do cp $(FLOW)/final/$(DESIGN).spef $(FLOW)/views/$(DESIGN)_$$corner.spef; done
	@grep -h '^views:' $(addprefix $(FLOW)/views/views_,ss.log ff.log func.log shift.log)

# The views of the layout in $(FLOW) alone, where views also lists those of
# the other releases
layout-views: $(VIEWS)
	@echo "hand-off views of $(DESIGN) in $(FLOW), bytes:"
	@stat -c '%12s  %n' $(VIEWS)

views: layout-views

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed netlist, scan stitched, against the RTL in functional mode.
equiv: $(PLACE_NETLIST)
	@echo "equivalence: placed netlist against the RTL, log in $(FLOW)/equiv"
	$(call run_equivalence,$(FLOW),place/$(DESIGN).v)

# The routed netlist, in a folder of its own with the synthesis hints, so
# that the placed netlist's proof is kept.
ROUTED_EQUIV := $(FLOW)/routed_equiv

equiv-routed: $(FINAL_DEF)
	@echo "equivalence: routed netlist against the RTL, log in $(ROUTED_EQUIV)/equiv"
	@rm -rf $(ROUTED_EQUIV) && mkdir -p $(ROUTED_EQUIV)/final $(ROUTED_EQUIV)/synth
	@cp $(FLOW)/final/$(DESIGN).v $(ROUTED_EQUIV)/final/ && cp -r $(FLOW)/synth/stages $(ROUTED_EQUIV)/synth/
	$(call run_equivalence,$(ROUTED_EQUIV),final/$(DESIGN).v)

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

FLOORPLAN_LIMITS ?= signoff/sddmm_engine.limits.toml
CHECK_FLOORPLAN   = $(PYTHON) scripts/check_floorplan.py --config flow/config.tcl --floorplan $(FLOORPLAN_DEF) \
                    $(if $(FLOORPLAN_DIE_GOAL),--die-goal $(FLOORPLAN_DIE_GOAL)) \
                    --limits $(FLOORPLAN_LIMITS)

check-floorplan: $(PLACE_DEF)
	$(CHECK_FLOORPLAN) --def $(PLACE_DEF)

# Each case damages a copy of the placed DEF, and the check must fail on it
# with the message that its first line names. A missing DEF must fail too.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.sed)

check-floorplan-faults: $(PLACE_DEF)
	@mkdir -p $(FLOW)/faults
	@for case in $(FLOORPLAN_CASES); do \
	    name=$$(basename $$case .sed); \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    sed -f $$case $(PLACE_DEF) > $(FLOW)/faults/$$name.def; \
	    if $(CHECK_FLOORPLAN) --def $(FLOW)/faults/$$name.def > $(FLOW)/faults/$$name.txt 2>&1; then \
	        echo "$$name: the check passed a damaged floorplan"; exit 1; \
	    fi; \
	    grep -qF -- "$$expect" $(FLOW)/faults/$$name.txt || { echo "$$name: no '$$expect'"; cat $(FLOW)/faults/$$name.txt; exit 1; }; \
	    echo "$$name: detected ($$expect)"; \
	done
	@if $(CHECK_FLOORPLAN) --def $(FLOW)/faults/missing.def > /dev/null 2>&1; then \
	    echo "missing DEF: the check passed"; exit 1; \
	fi
	@echo "missing DEF: detected"

# A picture of the final layout with the placed cells shaded by unit, drawn
# by KLayout from the DEF (PICTURE_WIDTH in pixels).
PICTURE_WIDTH ?= 640

$(FLOW)/final/layout.png: $(FINAL_DEF) flow/config.tcl flow/picture.py
	@$(PYTHON) flow/picture.py --def $(FINAL_DEF) --width $(PICTURE_WIDTH) --out $@ \
	    $(addprefix --lef ,$(call kit_files,kit_lefs)) > $(FLOW)/final/picture.log 2>&1 \
	    || { rm -f $@; tail -5 $(FLOW)/final/picture.log; exit 1; }
	@cat $(FLOW)/final/picture.log

picture: $(FLOW)/final/layout.png

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The project's own checks hang on the target own-checks, which the checks'
# make include defines. The Makefile's signoff target runs both levels.
SIGNOFF_OUT   ?= $(BUILD)/signoff_full
SIGNOFF_CORES ?= 8

# make signoff SIGNOFF_RECORD=--record renews runs/signoff.csv from the run,
# after a change that moves the recorded figures.
SIGNOFF_RECORD ?=

.PHONY: cts groute route eco final views layout-views picture signoff-base

# The sign-off command and the own checks both run, and either failing fails
# it. The command's exit code waits in a file, so that make -n only lists it.
signoff-base: $(FINAL_GDS) $(VIEWS)
	-signoff run $(SIGNOFF) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD); echo $$? > $(SIGNOFF_OUT).exit
	-$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_OUT).checks
	@test "$$(cat $(SIGNOFF_OUT).exit) $$(cat $(SIGNOFF_OUT).checks)" = "0 0"
