# ==============================================================================
# views.mk        the derivative's hand-off views against its final layout
# ==============================================================================

LINES_VIEWS        = $(LINES_FLOW)/views/$(DESIGN)
LINES_VIEWS_DEF    = $(LINES_FLOW)/final/$(DESIGN).def
LINES_VIEWS_OUT    = $(LINES)/checks/views
LINES_VIEWS_FILES  = $(addprefix $(LINES_VIEWS),.lef _ss.lib _ff.lib .v) $(LINES_VIEWS_DEF)
LINES_VIEWS_CASES  = $(filter-out tests/cases/views_shift_%,$(wildcard tests/cases/views_*.sed tests/cases/views_*.awk))

.PHONY: lines-check-views lines-check-views-faults

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Both resets assert asynchronously, and the functional constraints cut
# their hold paths, so the models give them setup arcs only. The models
# describe the functional mode, which holds scan_en at 0, so scan_en has no
# arc there. Shift is timed flat from the netlist and the parasitics.
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --def $(LINES_VIEWS_DEF) --clocks clk reg_clk \
              --physical 'TAPCELL_*' 'FILLER*' 'DECAP*' \
              --setup-only rst_n 'asynchronous reset, hold cut by the functional constraints' \
              --setup-only reg_rst_n 'asynchronous reset, hold cut by the functional constraints' \
              --unchecked scan_en 'held at 0 by case analysis in the functional mode'

# $(1) LEF, $(2) SS Liberty, $(3) netlist
check_views = $(CHECK_VIEWS) --lef $(1) --liberty $(2) $(LINES_VIEWS)_ff.lib --netlist $(3)

# The views must have been built by lines-layout-views, which this does not
# run again.
lines-check-views: $(LINES_VIEWS_FILES)
	@mkdir -p $(LINES_VIEWS_OUT)
	@$(call check_views,$(LINES_VIEWS).lef,$(LINES_VIEWS)_ss.lib,$(LINES_VIEWS).v) \
	    > $(LINES_VIEWS_OUT)/report.txt 2>&1; status=$$?; cat $(LINES_VIEWS_OUT)/report.txt; exit $$status

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each case damages a copy of the view that its name gives, and the check
# must find a fault (exit 1, not 2) with the message of the case's first
# line. A missing view must stop the check (exit 2).
lines-check-views-faults: $(LINES_VIEWS_FILES)
	@test -n "$(LINES_VIEWS_CASES)" || { echo "lines-check-views-faults: no cases"; exit 1; }
	@mkdir -p $(LINES_VIEWS_OUT)/faults
	@for case in $(LINES_VIEWS_CASES); do \
	    name=$$(basename $$case); name=$${name%.*}; \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    lef=$(LINES_VIEWS).lef; liberty=$(LINES_VIEWS)_ss.lib; netlist=$(LINES_VIEWS).v; \
	    case $$name in \
	        views_lef_*)     view=$$lef; lef=$(LINES_VIEWS_OUT)/faults/$$name.lef; copy=$$lef ;; \
	        views_liberty_*) view=$$liberty; liberty=$(LINES_VIEWS_OUT)/faults/$$name.lib; copy=$$liberty ;; \
	        views_netlist_*) view=$$netlist; netlist=$(LINES_VIEWS_OUT)/faults/$$name.v; copy=$$netlist ;; \
	        *) echo "$$name: the name gives no view"; exit 1 ;; \
	    esac; \
	    case $$case in \
	        *.awk) awk -f $$case $$view > $$copy ;; \
	        *)     sed -f $$case $$view > $$copy ;; \
	    esac || exit 1; \
	    if cmp -s $$view $$copy; then echo "$$name: the case changes nothing in $$view"; exit 1; fi; \
	    $(call check_views,$$lef,$$liberty,$$netlist) > $(LINES_VIEWS_OUT)/faults/$$name.txt 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then \
	        echo "$$name: the check gave exit $$status"; tail -3 $(LINES_VIEWS_OUT)/faults/$$name.txt; exit 1; \
	    fi; \
	    grep -qF -- "$$expect" $(LINES_VIEWS_OUT)/faults/$$name.txt \
	        || { echo "$$name: no '$$expect'"; grep '^FAIL' $(LINES_VIEWS_OUT)/faults/$$name.txt; exit 1; }; \
	    echo "$$name: detected ($$expect)"; \
	done
	@$(call check_views,$(LINES_VIEWS_OUT)/faults/missing.lef,$(LINES_VIEWS)_ss.lib,$(LINES_VIEWS).v) \
	    > $(LINES_VIEWS_OUT)/faults/missing.txt 2>&1; status=$$?; \
	    if [ $$status -ne 2 ]; then echo "missing LEF: the check gave exit $$status"; exit 1; fi
	@echo "missing LEF: detected ($$(head -1 $(LINES_VIEWS_OUT)/faults/missing.txt))"
