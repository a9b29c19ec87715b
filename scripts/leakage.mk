# ==============================================================================
# leakage.mk        leakage by cell class from the power check's dumps
# ==============================================================================

# The session reads the power check's dumps in $(CHECKS)/power and the layout
# that checks.mk names (CHECK_NETLIST, CHECK_SPEF). A grade gives its period
# in the environment, as for check-power (SDDMM_CLK_PERIOD_PS=833).
LEAKAGE_OUT     = $(CHECKS)/leakage
LEAKAGE_WINDOWS := full idle
LEAKAGE_CORNERS := TT SS
LEAKAGE_TIMING  ?= openroad

leakage_liberty = $(foreach corner,$(LEAKAGE_CORNERS),--liberty $(corner) $(call kit_files,kit_liberty $(corner)))
leakage_inputs  = $(CHECK_NETLIST) $(CHECK_SPEF) $(foreach window,$(LEAKAGE_WINDOWS),$(CHECKS)/power/$(window).vcd \
                  $(foreach corner,$(LEAKAGE_CORNERS),$(CHECKS)/power/$(window).$(corner).power.json))

.PHONY: leakage-table grade-leakage-table

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# One session for each window, side by side
leakage-table:
	@for file in $(leakage_inputs); do \
	    test -s $$file || { echo "LEAKAGE FAIL: no $$file"; exit 1; }; \
	done
	@mkdir -p $(LEAKAGE_OUT)
	@rm -f $(LEAKAGE_OUT)/leakage.rst $(foreach window,$(LEAKAGE_WINDOWS),$(LEAKAGE_OUT)/$(window).*)
	@echo "leakage: sessions logged in $(LEAKAGE_OUT)"
	@pids=""; \
	for window in $(LEAKAGE_WINDOWS); do \
	    CHECK_OUT=$(LEAKAGE_OUT) CHECK_CORNERS="$(LEAKAGE_CORNERS)" CHECK_NETLIST=$(abspath $(CHECK_NETLIST)) \
	    CHECK_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) \
	    CHECK_WINDOWS="$$window $(abspath $(CHECKS)/power)/$$window.vcd" \
	    $(LEAKAGE_TIMING) -no_init -exit scripts/leakage_report.tcl > $(LEAKAGE_OUT)/$$window.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -n 5 $(LEAKAGE_OUT)/*.log; echo "LEAKAGE FAIL: a session failed"; exit 1; fi
	@$(PYTHON) scripts/leakage_table.py --netlist $(CHECK_NETLIST) --reports $(LEAKAGE_OUT) --power $(CHECKS)/power \
	    --windows $(LEAKAGE_WINDOWS) $(leakage_liberty) --label "$(CHECK_LABEL)" --out $(LEAKAGE_OUT)/leakage.rst
	@cat $(LEAKAGE_OUT)/leakage.rst

# The 833 ps grade's table, with its period and folders
grade-leakage-table:
	@$(GRADE_MAKE) leakage-table
