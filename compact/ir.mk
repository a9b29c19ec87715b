# ==============================================================================
# ir.mk        static IR drop estimate of a compact layout
# ==============================================================================

.PHONY: compact-ir

# IR_STAGE names the stage, and TRIAL a trial outline's folder instead of the
# compact flow's. Global-routed layouts are read too, which sign-off cannot
# judge.
IR_STAGE    ?= groute
IR_FLOW     ?= $(if $(filter command line,$(origin TRIAL)),$(COMPACT_TRIAL)/flow,$(COMPACT_FLOW))
IR_SETTINGS ?= $(if $(filter command line,$(origin TRIAL)),$(COMPACT_TRIAL)/settings.tcl,$(COMPACT_SETTINGS))
IR_LIMITS   ?= $(COMPACT_LIMITS)

# Activity is the full-load window of the power check's workload, the
# compact build's own once it has one, else release 3.0's, whose RTL and
# bench the compact build shares. IR_VCD= gives vectorless activity, which
# overstates the idle replay queue.
IR_VCD ?= $(firstword $(wildcard $(COMPACT)/checks/power/full.vcd) $(LINES)/checks/power/full.vcd)

compact-ir:
	@mkdir -p $(IR_FLOW)/ir
	@export FLOW_SETTINGS=$(IR_SETTINGS) FLOW_BUILD=$(IR_FLOW) IR_STAGE=$(IR_STAGE) IR_LIMITS=$(IR_LIMITS) \
	    IR_VCD=$(IR_VCD); \
	    $(call run_layout_script,ir,$(IR_FLOW),scripts/ir_estimate.tcl) \
	    || { tail -20 $(IR_FLOW)/ir/ir.log; exit 1; }
	@grep '^ir estimate: V[DS][DS] worst' $(IR_FLOW)/ir/ir.log > $(IR_FLOW)/ir/$(IR_STAGE).txt; \
	    cat $(IR_FLOW)/ir/$(IR_STAGE).txt; \
	    test $$(wc -l < $(IR_FLOW)/ir/$(IR_STAGE).txt) -eq 2 || { echo "compact-ir: no estimate for both nets"; exit 1; }
