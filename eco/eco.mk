# ==============================================================================
# eco.mk        functional ECO of release 1.1 on the released layout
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

ECO_SYNTH     := $(ECO_FLOW)/synth/$(DESIGN).v
ECO_CHAINS    := $(ECO_FLOW)/chains/chains.tcl
ECO_NETLIST   := $(ECO_FLOW)/netlist/$(DESIGN).v
ECO_GROUTE    := $(ECO_FLOW)/groute/$(DESIGN).odb
ECO_ROUTE     := $(ECO_FLOW)/route/$(DESIGN).odb
ECO_REPAIRED  := $(ECO_FLOW)/eco/$(DESIGN).odb
ECO_FINAL     := $(ECO_FLOW)/final/$(DESIGN).odb
ECO_FINAL_DEF := $(ECO_FLOW)/final/$(DESIGN).def
ECO_GDS       := $(ECO_FLOW)/final/$(DESIGN).gds
ECO_VIEWS     := $(subst $(FLOW)/,$(ECO_FLOW)/,$(VIEWS))

eco_design_info = $(shell $(PYTHON) scripts/design_info.py $(ECO_DESIGN) $(1) 2>/dev/null)

.PHONY: eco-source eco-synth eco-netlist eco-layout eco-final eco-views eco-ci eco-unit eco-own-checks eco-compare eco-picture signoff-eco

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)
eco-netlist: $(ECO_NETLIST)
eco-layout: $(ECO_REPAIRED)
eco-final: $(ECO_GDS)
eco-views: $(ECO_VIEWS)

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
# Stamps
# ------------------------------------------------------------------------------

eco_synth_inputs   = $(ECO_DESIGN) $(call eco_design_info,files) $(SDC_FILES) tools/synth.tcl flow/config.tcl
eco_chains_inputs  = $(FINAL_ODB) flow/config.tcl flow/setup.tcl eco/chains.tcl
eco_netlist_inputs = $(ECO_SYNTH) $(ECO_CHAINS) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/scan_swap.tcl \
                     eco/netlist.tcl
eco_groute_inputs  = $(FINAL_ODB) $(ECO_NETLIST) $(SDC_FILES) flow/config.tcl flow/setup.tcl eco/patch.tcl \
                     tools/eco_update.tcl
eco_route_inputs   = $(ECO_GROUTE) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/route.tcl
eco_eco_inputs     = $(ECO_ROUTE) $(SDC_FILES) flow/config.tcl flow/setup.tcl eco/repair.tcl
eco_final_inputs   = $(ECO_REPAIRED) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/final.tcl
eco_gds_inputs     = $(ECO_FINAL_DEF) flow/config.tcl flow/stream_gds.py
eco_views_inputs   = $(ECO_FINAL) $(ECO_FLOW)/final/$(DESIGN).spef $(SDC_FILES) constraints/shift.sdc \
                     flow/config.tcl flow/views.tcl

$(ECO_FLOW)/%/inputs.sha256: flow-force
	@mkdir -p $(@D)
	@{ echo '$(SYNTHESIS_VERSION) $(LAYOUT_VERSION)'; sha256sum $(eco_$*_inputs) tools/tools.mk tools/eco.mk; } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_FLOW)/synth/inputs.sha256: $(ECO_DESIGN)
$(ECO_FLOW)/chains/inputs.sha256: $(FINAL_ODB)
$(ECO_FLOW)/netlist/inputs.sha256: $(ECO_SYNTH) $(ECO_CHAINS)
$(ECO_FLOW)/groute/inputs.sha256: $(FINAL_ODB) $(ECO_NETLIST)
$(ECO_FLOW)/route/inputs.sha256: $(ECO_GROUTE)
$(ECO_FLOW)/eco/inputs.sha256: $(ECO_ROUTE)
$(ECO_FLOW)/final/inputs.sha256: $(ECO_REPAIRED)
$(ECO_FLOW)/gds/inputs.sha256: $(ECO_FINAL_DEF)
$(ECO_FLOW)/views/inputs.sha256: $(ECO_FINAL)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

$(ECO_SYNTH): export SYNTH_TOP = $(call eco_design_info,top)
$(ECO_SYNTH): export SYNTH_FILES = $(call eco_design_info,files)
$(ECO_SYNTH): export SYNTH_INCLUDES = $(call eco_design_info,inc)
$(ECO_SYNTH): export SYNTH_RESETS = $(call eco_design_info,resets)
$(ECO_SYNTH): export SYNTH_OUT = $(ECO_FLOW)/synth
$(ECO_SYNTH): $(ECO_FLOW)/synth/inputs.sha256
	@echo "ECO synthesis: log in $(ECO_FLOW)/synth/synth.log"
	@$(call run_synthesis,$(ECO_FLOW)/synth) || { tail -20 $(ECO_FLOW)/synth/synth.log; exit 1; }
	@grep -h '^cells' $(ECO_FLOW)/synth/synth.log

# ------------------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------------------

# The released layout's chains, then the patched netlist with scan flops
# swapped in and stitched in the same order.
$(ECO_CHAINS): export FLOW_BUILD = $(ECO_FLOW)
$(ECO_CHAINS): export ECO_BASE_ODB = $(FINAL_ODB)
$(ECO_CHAINS): export ECO_CHAINS := $(ECO_CHAINS)
$(ECO_CHAINS): $(ECO_FLOW)/chains/inputs.sha256
	@echo "ECO chains: log in $(ECO_FLOW)/chains/chains.log"
	@$(call run_layout_script,chains,$(ECO_FLOW),eco/chains.tcl) || { rm -f $@; tail -20 $(ECO_FLOW)/chains/chains.log; exit 1; }
	@grep -h '^chains' $(ECO_FLOW)/chains/chains.log

$(ECO_NETLIST): export FLOW_BUILD = $(ECO_FLOW)
$(ECO_NETLIST): export ECO_SYNTH_NETLIST = $(ECO_SYNTH)
$(ECO_NETLIST): export ECO_CHAINS := $(ECO_CHAINS)
$(ECO_NETLIST): export ECO_NETLIST := $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_FLOW)/netlist/inputs.sha256
	@echo "ECO netlist: log in $(ECO_FLOW)/netlist/netlist.log"
	@$(call run_layout_script,netlist,$(ECO_FLOW),eco/netlist.tcl) || { rm -f $@; tail -20 $(ECO_FLOW)/netlist/netlist.log; exit 1; }
	@grep -h '^scan\|^new\|^clock' $(ECO_FLOW)/netlist/netlist.log

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The patch stage takes the place of global route, so that the released
# route and final scripts follow it unchanged.
$(ECO_GROUTE) $(ECO_FLOW)/groute/$(DESIGN).def &: export FLOW_BUILD = $(ECO_FLOW)
$(ECO_GROUTE) $(ECO_FLOW)/groute/$(DESIGN).def &: export ECO_BASE_ODB = $(FINAL_ODB)
$(ECO_GROUTE) $(ECO_FLOW)/groute/$(DESIGN).def &: export ECO_NETLIST := $(ECO_NETLIST)
$(ECO_GROUTE) $(ECO_FLOW)/groute/$(DESIGN).def &: $(ECO_FLOW)/groute/inputs.sha256
	@echo "ECO patch: log in $(ECO_FLOW)/groute/groute.log"
	@$(call run_layout_script,groute,$(ECO_FLOW),eco/patch.tcl) || { rm -f $(ECO_GROUTE); tail -20 $(ECO_FLOW)/groute/groute.log; exit 1; }
	@grep -h '^eco' $(ECO_FLOW)/groute/groute.log

$(ECO_ROUTE) $(ECO_FLOW)/route/$(DESIGN).def &: export FLOW_BUILD = $(ECO_FLOW)
$(ECO_ROUTE) $(ECO_FLOW)/route/$(DESIGN).def &: $(ECO_FLOW)/route/inputs.sha256
	@echo "ECO detailed route: log in $(ECO_FLOW)/route/route.log"
	@$(call run_layout,route,$(ECO_FLOW)) || { rm -f $(ECO_ROUTE); tail -20 $(ECO_FLOW)/route/route.log; exit 1; }
	@grep -h '^route violations\| timing: setup' $(ECO_FLOW)/route/route.log

$(ECO_REPAIRED) $(ECO_FLOW)/eco/$(DESIGN).def &: export FLOW_BUILD = $(ECO_FLOW)
$(ECO_REPAIRED) $(ECO_FLOW)/eco/$(DESIGN).def &: $(ECO_FLOW)/eco/inputs.sha256
	@echo "ECO repair: log in $(ECO_FLOW)/eco/eco.log"
	@$(call run_layout_script,eco,$(ECO_FLOW),eco/repair.tcl) || { rm -f $(ECO_REPAIRED); tail -20 $(ECO_FLOW)/eco/eco.log; exit 1; }
	@grep -h '^eco\| timing: setup' $(ECO_FLOW)/eco/eco.log

$(ECO_FINAL) $(ECO_FINAL_DEF) &: export FLOW_BUILD = $(ECO_FLOW)
$(ECO_FINAL) $(ECO_FINAL_DEF) &: $(ECO_FLOW)/final/inputs.sha256
	@echo "ECO final: log in $(ECO_FLOW)/final/final.log"
	@$(call run_layout,final,$(ECO_FLOW)) || { rm -f $(ECO_FINAL); tail -20 $(ECO_FLOW)/final/final.log; exit 1; }
	@grep -h '^Design area\| timing: setup' $(ECO_FLOW)/final/final.log

$(ECO_GDS): $(ECO_FLOW)/gds/inputs.sha256
	@echo "ECO GDS: log in $(ECO_FLOW)/gds/gds.log"
	@$(PYTHON) flow/stream_gds.py --def $(ECO_FINAL_DEF) --out $@ \
	    --tech $(call kit_files,set layer_tech) \
	    $(addprefix --lef ,$(call kit_files,kit_lefs)) \
	    $(addprefix --gds ,$(wildcard $(call kit_files,set gds_dir)/*.gds)) \
	    --empty '$(subst $(eval) ,|,$(call kit_files,set sram_cells))' > $(ECO_FLOW)/gds/gds.log 2>&1 \
	    || { rm -f $@; tail -5 $(ECO_FLOW)/gds/gds.log; exit 1; }
	@cat $(ECO_FLOW)/gds/gds.log

# ------------------------------------------------------------------------------
# Views of release 1.1
# ------------------------------------------------------------------------------

$(ECO_FLOW)/views/$(DESIGN).gds: $(ECO_GDS)
	@mkdir -p $(@D)
	@cp $< $@

$(filter-out %.gds,$(ECO_VIEWS)) &: export FLOW_BUILD = $(ECO_FLOW)
$(filter-out %.gds,$(ECO_VIEWS)) &: $(ECO_FLOW)/views/inputs.sha256
	@echo "ECO views: logs in $(ECO_FLOW)/views"
	@mkdir -p $(ECO_FLOW)/views/constraints
	@cp constraints/func.sdc $(ECO_FLOW)/views/constraints/
	@grep -v '^set_driving_cell' constraints/common.sdc > $(ECO_FLOW)/views/constraints/common.sdc
	@for corner in ss ff; do \
	    export FLOW_CORNER=$$corner FLOW_SDC=$(ECO_FLOW)/views/constraints/func.sdc; \
	    $(call run_layout,views,$(ECO_FLOW),_$$corner) || { tail -20 $(ECO_FLOW)/views/views_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	    export FLOW_CORNER=ss FLOW_MODE=$$mode FLOW_SDC=constraints/$$mode.sdc; \
	    $(call run_layout,views,$(ECO_FLOW),_$$mode) || { tail -20 $(ECO_FLOW)/views/views_$$mode.log; exit 1; }; \
	done
	@for corner in ss ff; do cp $(ECO_FLOW)/final/$(DESIGN).spef $(ECO_FLOW)/views/$(DESIGN)_$$corner.spef; done
	@grep -h '^views:' $(addprefix $(ECO_FLOW)/views/views_,ss.log ff.log func.log shift.log)

eco-views:
	@echo "hand-off views of $(DESIGN) 1.1, bytes:"
	@stat -c '%12s  %n' $(ECO_VIEWS)

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------

# CI's part: the lock, the patched design and its bench, and the patched
# unit bench of the registers.
eco-ci: eco-unit
	signoff run $(ECO_SIGNOFF) -j 8 --out $(BUILD)/signoff/eco_function --only lock,design,bench

eco-unit: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tests/unit/interface/unit.mk unit-interface \
	    BUILD=$(abspath $(ECO)) SIM="$(SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    UNIT_INTERFACE_BENCHES=csr_tb UNIT_INTERFACE_EXTRA=

ECO_SIGNOFF_OUT ?= $(BUILD)/signoff_eco
ECO_CHECKS      := CHECK_FLOW=$(ECO_FLOW) CHECKS=$(ECO)/checks CHECK_DESIGN=$(ECO_DESIGN) CHECK_FIRST=$(FLOORPLAN_DEF) \
                   OWN_CHECKS_NAME=sddmm_engine-eco

# The own checks read the ECO's layout, its patched bench and the released
# floorplan, which the ECO keeps.
signoff-eco: $(ECO_GDS) $(ECO_VIEWS)
	-signoff run $(ECO_SIGNOFF) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD); echo $$? > $(ECO_SIGNOFF_OUT).exit
	-$(MAKE) --no-print-directory own-checks $(ECO_CHECKS); echo $$? > $(ECO_SIGNOFF_OUT).checks
	@test "$$(cat $(ECO_SIGNOFF_OUT).exit) $$(cat $(ECO_SIGNOFF_OUT).checks)" = "0 0"

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

# The 1.1 views against those of 1.0: the LEF line by line, and the Liberty
# arcs that moved by 1 ps or more at each corner.
eco-compare: $(VIEWS) $(ECO_VIEWS)
	@$(PYTHON) scripts/compare_views.py --lef $(FLOW)/views/$(DESIGN).lef $(ECO_FLOW)/views/$(DESIGN).lef \
	    $(foreach corner,ss ff,--liberty $(FLOW)/views/$(DESIGN)_$(corner).lib $(ECO_FLOW)/views/$(DESIGN)_$(corner).lib) \
	    > $(ECO)/views_compare.txt || { cat $(ECO)/views_compare.txt; exit 1; }
	@cat $(ECO)/views_compare.txt

# The ECO layout's picture, with the cells that the ECO's [frozen] table
# excepts drawn in a colour of their own.
$(ECO_FLOW)/final/layout.png: $(ECO_FINAL_DEF) flow/config.tcl flow/picture.py $(ECO_SIGNOFF)
	@$(PYTHON) flow/picture.py --def $(ECO_FINAL_DEF) --width $(PICTURE_WIDTH) --out $@ --mark $(ECO_SIGNOFF) \
	    $(addprefix --lef ,$(call kit_files,kit_lefs)) > $(ECO_FLOW)/final/picture.log 2>&1 \
	    || { rm -f $@; tail -5 $(ECO_FLOW)/final/picture.log; exit 1; }
	@cat $(ECO_FLOW)/final/picture.log

eco-picture: $(ECO_FLOW)/final/layout.png
