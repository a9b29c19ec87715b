# ==============================================================================
# spare_checks.mk        spare cell, recovery and leakage checks
# ==============================================================================

.PHONY: check-spares check-recovery check-leakage check-spare-faults check-spares-faults

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Full-load leakage at one corner, in mW
LEAKAGE_MAX_MW := 0.35
LEAKAGE_CORNER := SS

# SLVT share that check-vt takes over slvt_max_share when given
VT_MAX_SHARE   ?=

# Gate enable tie and cells taken, for a layout after a metal ECO, and the
# arguments that the spare fault cases add, for a layout built with its gate
# enables tied high
SPARES_ARGS        ?=
SPARES_FAULT_ARGS  ?=

# The case that moves every gate enable to the other tie, and the one that
# takes a cluster out
SPARES_ENABLE_CASE  ?= spares_gate_enable_high.sed
SPARES_REMOVED_CASE ?= spares_cluster_removed.sed

# A layout whose clusters overlap keeps every cell in reach when one cluster
# goes, so it names a case that takes out a whole region's clusters.
SPARES_REACH_CASE   ?=

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The spare and recovery checks read the spare settings, so FLOW_SETTINGS
# must name them in the environment.
CHECK_SPARES   = $(PYTHON) scripts/check_spares.py --config $(CHECK_CONFIG)
CHECK_RECOVERY = $(PYTHON) scripts/check_recovery.py --config $(CHECK_CONFIG)
CHECK_LEAKAGE  = $(PYTHON) scripts/check_leakage.py --corner $(LEAKAGE_CORNER) --max-mw $(LEAKAGE_MAX_MW)
RECOVER_BEFORE = $(CHECK_FLOW)/recover/before.def
POWER_RESULTS  = $(CHECKS)/power/results.json

check-spares:
	$(call run_check,spares,$(CHECK_SPARES) --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) --label "$(CHECK_LAYOUT)" \
	    $(SPARES_ARGS))

check-recovery:
	$(call run_check,recovery,$(CHECK_RECOVERY) --before $(RECOVER_BEFORE) --after $(CHECK_DEF) \
	    --netlist $(CHECK_NETLIST) --label "$(CHECK_LAYOUT)")

check-leakage:
	$(call run_check,leakage,$(CHECK_LEAKAGE) --results $(POWER_RESULTS))

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each case damages the layout, netlist or power results of this build. The
# leakage case damages what check-power wrote, so that runs first.
# The spare cases need only the placed layout, so CI runs them alone.
check-spare-faults: check-spares-faults
	@mkdir -p $(FAULTS)
	@awk -f tests/cases/recovery_control_register.awk $(CHECK_DEF) > $(FAULTS)/recovery_control.def
	$(call case_fault,recovery_control_register.awk,$(CHECK_RECOVERY) --before $(RECOVER_BEFORE) \
	    --after $(FAULTS)/recovery_control.def --netlist $(CHECK_NETLIST))
	@sed -f tests/cases/recovery_clock_buffer.sed $(CHECK_DEF) > $(FAULTS)/recovery_clock.def
	$(call case_fault,recovery_clock_buffer.sed,$(CHECK_RECOVERY) --before $(RECOVER_BEFORE) \
	    --after $(FAULTS)/recovery_clock.def --netlist $(CHECK_NETLIST))
	@sed -f tests/cases/recovery_footprint.sed $(CHECK_DEF) > $(FAULTS)/recovery_footprint.def
	$(call case_fault,recovery_footprint.sed,$(CHECK_RECOVERY) --before $(RECOVER_BEFORE) \
	    --after $(FAULTS)/recovery_footprint.def --netlist $(CHECK_NETLIST))
	@awk -f tests/cases/recovery_enable_tree_lvt.awk $(CHECK_DEF) > $(FAULTS)/recovery_tree.def
	$(call case_fault,recovery_enable_tree_lvt.awk,$(CHECK_RECOVERY) --before $(RECOVER_BEFORE) \
	    --after $(FAULTS)/recovery_tree.def --netlist $(CHECK_NETLIST))
	@sed -f tests/cases/leakage_raised.sed $(POWER_RESULTS) > $(FAULTS)/leakage_raised.json
	$(call case_fault,leakage_raised.sed,$(CHECK_LEAKAGE) --results $(FAULTS)/leakage_raised.json)
	$(call expect_fault,recovery_missing,RECOVERY FAIL: cannot run,$(CHECK_RECOVERY) \
	    --before $(missing).def --after $(CHECK_DEF) --netlist $(CHECK_NETLIST))
	$(call expect_fault,leakage_missing,LEAKAGE FAIL: cannot run,$(CHECK_LEAKAGE) --results $(missing).json)

check-spares-faults:
	@mkdir -p $(FAULTS)
	@awk -f tests/cases/spares_flop_unchained.awk $(CHECK_NETLIST) > $(FAULTS)/spares_unchained.v
	$(call case_fault,spares_flop_unchained.awk,$(CHECK_SPARES) --def $(CHECK_DEF) \
	    --netlist $(FAULTS)/spares_unchained.v $(SPARES_FAULT_ARGS))
	@sed -f tests/cases/$(SPARES_ENABLE_CASE) $(CHECK_NETLIST) > $(FAULTS)/spares_enable_moved.v
	$(call case_fault,$(SPARES_ENABLE_CASE),$(CHECK_SPARES) --def $(CHECK_DEF) \
	    --netlist $(FAULTS)/spares_enable_moved.v $(SPARES_FAULT_ARGS))
	@sed -f tests/cases/$(SPARES_REMOVED_CASE) $(CHECK_DEF) > $(FAULTS)/spares_removed.def
	$(call case_fault,$(SPARES_REMOVED_CASE),$(CHECK_SPARES) --def $(FAULTS)/spares_removed.def \
	    --netlist $(CHECK_NETLIST) $(SPARES_FAULT_ARGS))
ifneq ($(SPARES_REACH_CASE),)
	@sed -f tests/cases/$(SPARES_REACH_CASE) $(CHECK_DEF) > $(FAULTS)/spares_reach.def
	$(call case_fault,$(SPARES_REACH_CASE),$(CHECK_SPARES) --def $(FAULTS)/spares_reach.def \
	    --netlist $(CHECK_NETLIST) $(SPARES_FAULT_ARGS))
endif
	@sed -f tests/cases/spares_resized.sed $(CHECK_DEF) > $(FAULTS)/spares_resized.def
	$(call case_fault,spares_resized.sed,$(CHECK_SPARES) --def $(FAULTS)/spares_resized.def \
	    --netlist $(CHECK_NETLIST) $(SPARES_FAULT_ARGS))
	@sed -f tests/cases/spares_placed.sed $(CHECK_DEF) > $(FAULTS)/spares_placed.def
	$(call case_fault,spares_placed.sed,$(CHECK_SPARES) --def $(FAULTS)/spares_placed.def \
	    --netlist $(CHECK_NETLIST) $(SPARES_FAULT_ARGS))
	$(call expect_fault,spares_missing,SPARES FAIL: cannot run,$(CHECK_SPARES) --def $(missing).def \
	    --netlist $(CHECK_NETLIST))
