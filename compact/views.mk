# ==============================================================================
# views.mk        release 4.0's hand-off views and shift models, checked
# ==============================================================================

COMPACT_VIEWS        = $(COMPACT_FLOW)/views/$(DESIGN)
COMPACT_VIEWS_DEF    = $(COMPACT_FLOW)/final/$(DESIGN).def
COMPACT_VIEWS_OUT    = $(COMPACT)/checks/views
COMPACT_VIEWS_FILES  = $(addprefix $(COMPACT_VIEWS),.lef _ss.lib _ff.lib .v) $(COMPACT_VIEWS_DEF)
COMPACT_VIEWS_CASES  = $(wildcard tests/cases/views_*.sed tests/cases/views_*.awk)
COMPACT_SHIFT_OUT    = $(COMPACT_FLOW)/shift_model
COMPACT_SS_SHIFT     = $(COMPACT_VIEWS)_ss_shift.lib
COMPACT_FF_SHIFT     = $(COMPACT_VIEWS)_ff_shift.lib
COMPACT_SHIFT_MODELS = $(COMPACT_SS_SHIFT) $(COMPACT_FF_SHIFT)

.PHONY: compact-shift-models compact-check-views compact-check-views-faults

compact-shift-models: $(COMPACT_SHIFT_MODELS)

# ------------------------------------------------------------------------------
# Shift models
# ------------------------------------------------------------------------------

# The shift models run as the views step does, with its checks and codes.
shift_model_run    = $(views_run)
shift_model_allow  = $(views_allow)
shift_model_inputs = $(COMPACT_FLOW)/final/$(DESIGN).odb $(COMPACT_FLOW)/final/$(DESIGN).spef constraints/shift.sdc \
                     constraints/common.sdc flow/config.tcl flow/shift_model.tcl compact/views.mk tools/tools.mk \
                     $(COMPACT_SETTINGS)

# Redone only when the content of an input, or the layout tool's version,
# changes. The stamp is rewritten only when its sums change.
$(COMPACT_SHIFT_OUT)/inputs.sha256: flow-force $(COMPACT_FLOW)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	@{ echo '$(LAYOUT_VERSION)'; sha256sum $(shift_model_inputs); } > $@.$$$$.new || { rm -f $@.$$$$.new; exit 1; }; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# Each corner's model comes from a session that holds only that corner and
# reads a copy of the shift constraints without driving cells. The shift
# constraints leave scan_en free, so the model has its arcs into the scan
# flops and clock gates, which the chip must time as data.
$(COMPACT_SHIFT_MODELS) &: export FLOW_BUILD = $(COMPACT_FLOW)
$(COMPACT_SHIFT_MODELS) &: export FLOW_SETTINGS = $(COMPACT_SETTINGS)
$(COMPACT_SHIFT_MODELS) &: $(COMPACT_SHIFT_OUT)/inputs.sha256
	@echo "shift models: logs in $(COMPACT_SHIFT_OUT)"
	@mkdir -p $(COMPACT_SHIFT_OUT)/constraints
	@grep -v '^set_driving_cell' constraints/common.sdc > $(COMPACT_SHIFT_OUT)/constraints/common.sdc
	@cp constraints/shift.sdc $(COMPACT_SHIFT_OUT)/constraints/shift.sdc
	@! grep -n 'set_driving_cell\|set_case_analysis.*scan_en' $(COMPACT_SHIFT_OUT)/constraints/*.sdc \
	    || { echo "shift models: the copied constraints still hold the lines above"; exit 1; }
	@for corner in ss ff; do \
	    export FLOW_CORNER=$$corner FLOW_SDC=$(COMPACT_SHIFT_OUT)/constraints/shift.sdc; \
	    $(call run_layout,shift_model,$(COMPACT_FLOW),_$$corner) \
	        || { rm -f $(COMPACT_SHIFT_MODELS); tail -20 $(COMPACT_SHIFT_OUT)/shift_model_$$corner.log; exit 1; }; \
	done
	@grep -h '^shift model:' $(COMPACT_SHIFT_OUT)/shift_model_ss.log $(COMPACT_SHIFT_OUT)/shift_model_ff.log

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Both resets assert asynchronously, and both modes cut their hold paths, so
# every model gives them setup arcs only. The functional models hold scan_en
# at 0, so it has no arc there. The shift models must give it setup and hold.
COMPACT_CHECK_VIEWS = $(PYTHON) scripts/check_views.py --def $(COMPACT_VIEWS_DEF) --clocks clk reg_clk \
                      --physical 'TAPCELL_*' 'FILLER*' 'DECAP*' \
                      --setup-only rst_n 'asynchronous reset, hold cut by the constraints of both modes' \
                      --setup-only reg_rst_n 'asynchronous reset, hold cut by the constraints of both modes' \
                      --unchecked scan_en 'held at 0 by case analysis in the functional mode'

# $(1) LEF, $(2) SS Liberty, $(3) netlist, $(4) SS shift model, $(5) FF shift
# model: the built view where one is left empty
compact_check_views = $(COMPACT_CHECK_VIEWS) --lef $(or $(1),$(COMPACT_VIEWS).lef) \
                      --liberty $(or $(2),$(COMPACT_VIEWS)_ss.lib) $(COMPACT_VIEWS)_ff.lib \
                      --netlist $(or $(3),$(COMPACT_VIEWS).v) \
                      --shift-liberty $(or $(4),$(COMPACT_SS_SHIFT)) $(or $(5),$(COMPACT_FF_SHIFT))

# The functional views must have been built by compact-layout-views, which
# this does not run again. The shift models are built here.
compact-check-views: $(COMPACT_VIEWS_FILES) $(COMPACT_SHIFT_MODELS)
	@mkdir -p $(COMPACT_VIEWS_OUT)
	@$(call compact_check_views) \
	    > $(COMPACT_VIEWS_OUT)/report.txt 2>&1; status=$$?; cat $(COMPACT_VIEWS_OUT)/report.txt; exit $$status

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each case damages a copy of the view that its name gives (views_shift_ss_
# and views_shift_ff_ for the shift models), and the check must find a fault
# (exit 1, not 2) with the message of the case's first line. A missing LEF
# or shift model must stop the check (exit 2).
compact-check-views-faults: $(COMPACT_VIEWS_FILES) $(COMPACT_SHIFT_MODELS)
	@test -n "$(COMPACT_VIEWS_CASES)" || { echo "compact-check-views-faults: no cases"; exit 1; }
	@test -n "$(filter tests/cases/views_shift_ss_%,$(COMPACT_VIEWS_CASES))" \
	    -a -n "$(filter tests/cases/views_shift_ff_%,$(COMPACT_VIEWS_CASES))" \
	    || { echo "compact-check-views-faults: no case for each shift model"; exit 1; }
	@mkdir -p $(COMPACT_VIEWS_OUT)/faults
	@for case in $(COMPACT_VIEWS_CASES); do \
	    name=$$(basename $$case); name=$${name%.*}; \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    lef=$(COMPACT_VIEWS).lef; liberty=$(COMPACT_VIEWS)_ss.lib; netlist=$(COMPACT_VIEWS).v; \
	    slow=$(COMPACT_SS_SHIFT); fast=$(COMPACT_FF_SHIFT); \
	    copy=$(COMPACT_VIEWS_OUT)/faults/$$name; \
	    case $$name in \
	        views_lef_*)      view=$$lef; lef=$$copy.lef; copy=$$lef ;; \
	        views_liberty_*)  view=$$liberty; liberty=$$copy.lib; copy=$$liberty ;; \
	        views_netlist_*)  view=$$netlist; netlist=$$copy.v; copy=$$netlist ;; \
	        views_shift_ss_*) view=$$slow; slow=$$copy.lib; copy=$$slow ;; \
	        views_shift_ff_*) view=$$fast; fast=$$copy.lib; copy=$$fast ;; \
	        *) echo "$$name: the name gives no view"; exit 1 ;; \
	    esac; \
	    test -n "$$expect" || { echo "$$name: no '# expect:' line"; exit 1; }; \
	    case $$case in \
	        *.awk) awk -f $$case $$view > $$copy ;; \
	        *)     sed -f $$case $$view > $$copy ;; \
	    esac || exit 1; \
	    if cmp -s $$view $$copy; then echo "$$name: the case changes nothing in $$view"; exit 1; fi; \
	    $(call compact_check_views,$$lef,$$liberty,$$netlist,$$slow,$$fast) \
	        > $(COMPACT_VIEWS_OUT)/faults/$$name.txt 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then \
	        echo "$$name: the check gave exit $$status"; tail -3 $(COMPACT_VIEWS_OUT)/faults/$$name.txt; exit 1; \
	    fi; \
	    grep -qF -- "$$expect" $(COMPACT_VIEWS_OUT)/faults/$$name.txt \
	        || { echo "$$name: no '$$expect'"; grep '^FAIL' $(COMPACT_VIEWS_OUT)/faults/$$name.txt; exit 1; }; \
	    echo "$$name: detected ($$expect)"; \
	done
	@$(call compact_check_views,$(COMPACT_VIEWS_OUT)/faults/missing.lef) \
	    > $(COMPACT_VIEWS_OUT)/faults/missing_lef.txt 2>&1; status=$$?; \
	    if [ $$status -ne 2 ]; then echo "missing LEF: the check gave exit $$status"; exit 1; fi
	@echo "missing LEF: detected ($$(head -1 $(COMPACT_VIEWS_OUT)/faults/missing_lef.txt))"
	@$(call compact_check_views,,,,,$(COMPACT_VIEWS_OUT)/faults/missing.lib) \
	    > $(COMPACT_VIEWS_OUT)/faults/missing_shift.txt 2>&1; status=$$?; \
	    if [ $$status -ne 2 ]; then echo "missing FF shift model: the check gave exit $$status"; exit 1; fi
	@echo "missing FF shift model: detected ($$(head -1 $(COMPACT_VIEWS_OUT)/faults/missing_shift.txt))"
