# ==============================================================================
# flow.mk        synthesis, floorplan and placement targets
# ==============================================================================

DESIGN_JSON ?= design.json
FLOW        := $(BUILD)/flow

design_info = $(shell $(PYTHON) scripts/design_info.py $(DESIGN_JSON) $(1))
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

.PHONY: floorplan equiv check-floorplan check-floorplan-faults flow-force

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# Each step is redone only when the content of its inputs, or a tool's
# version, changes. A stamp is rewritten only when its sums change.
SDC_FILES        = constraints/func.sdc constraints/common.sdc
synth_inputs     = $(DESIGN_JSON) $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INC))) $(SDC_FILES) \
                   tools/synth.tcl flow/config.tcl
floorplan_inputs = $(SYNTH_NETLIST) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/floorplan.tcl \
                   flow/pdn.tcl flow/scan_swap.tcl
place_inputs     = $(FLOORPLAN_ODB) $(SDC_FILES) flow/config.tcl flow/setup.tcl flow/place.tcl \
                   flow/scan_stitch.tcl

$(FLOW)/%/inputs.sha256: flow-force
	@mkdir -p $(@D)
	@{ echo '$(SYNTHESIS_VERSION) $(LAYOUT_VERSION)'; sha256sum $($*_inputs) tools/tools.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/synth/inputs.sha256: | $(DESIGN_JSON)
$(FLOW)/floorplan/inputs.sha256: $(SYNTH_NETLIST)
$(FLOW)/place/inputs.sha256: $(FLOORPLAN_ODB)

flow-force:

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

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
$(FLOORPLAN_ODB) $(FLOORPLAN_DEF) &: $(FLOW)/floorplan/inputs.sha256
	@echo "floorplan: log in $(FLOW)/floorplan/floorplan.log"
	@$(call run_layout,floorplan,$(FLOW)) || { rm -f $(FLOORPLAN_ODB); tail -20 $(FLOW)/floorplan/floorplan.log; exit 1; }
	@grep -h '^core\|^scan\|^macros' $(FLOW)/floorplan/floorplan.log

$(PLACE_ODB) $(PLACE_DEF) $(PLACE_NETLIST) &: export FLOW_BUILD = $(FLOW)
$(PLACE_ODB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(FLOW)/place/inputs.sha256
	@echo "placement: log in $(FLOW)/place/place.log"
	@$(call run_layout,place,$(FLOW)) || { rm -f $(PLACE_ODB); tail -20 $(FLOW)/place/place.log; exit 1; }
	@grep -h '^scan\|^flavours\|^placed' $(FLOW)/place/place.log

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed netlist, scan stitched, against the RTL in functional mode.
equiv: $(PLACE_NETLIST)
	@echo "equivalence: placed netlist against the RTL, log in $(FLOW)/equiv"
	$(call run_equivalence,$(FLOW),place/$(DESIGN).v)

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config flow/config.tcl --netlist $(SYNTH_NETLIST)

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
