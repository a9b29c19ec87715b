# ==============================================================================
# metal.mk        release 2.2, a metal-only ECO on release 2.1
# ==============================================================================

METAL          := $(BUILD)/metal
METAL_SRC      := $(METAL)/src
METAL_FLOW     := $(METAL)/flow
METAL_DESIGN   := $(METAL)/design.json
METAL_PATCH    := eco/fill_error.patch
METAL_SIGNOFF  := signoff/$(DESIGN)_1200_metal.toml
METAL_NAME     := $(DESIGN)_1200-metal

METAL_BASE_ODB  := $(SPARE_FLOW)/final/$(DESIGN).odb
METAL_SYNTH_FLOW := $(METAL)/synthesis
METAL_SYNTH     := $(METAL_SYNTH_FLOW)/synth/$(DESIGN).v
METAL_REFERENCE := $(METAL_FLOW)/reference/$(DESIGN).v
METAL_PATCH_ODB := $(METAL_FLOW)/patch/$(DESIGN).odb
METAL_ROUTE_DEF := $(METAL_FLOW)/route/$(DESIGN).def
METAL_SPLICED   := $(METAL_FLOW)/splice/$(DESIGN).def
METAL_FINAL     := $(METAL_FLOW)/final/$(DESIGN).odb
METAL_FINAL_DEF := $(METAL_FLOW)/final/$(DESIGN).def
METAL_GDS       := $(METAL_FLOW)/final/$(DESIGN).gds
METAL_VIEWS     := $(subst $(FLOW)/,$(METAL_FLOW)/,$(VIEWS))
METAL_ROUTE_LAYERS := M2,M3,M4,M5

.PHONY: metal-source metal-synth metal-reference metal-layout metal-final metal-views metal-ci metal-unit

metal-source: $(METAL_DESIGN)
metal-reference: $(METAL_REFERENCE)
metal-layout: $(METAL_FINAL)
metal-final: $(METAL_GDS)
metal-views: $(METAL_VIEWS)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Release 2.1's copy (the 1.1 patch and the grade's rewrites), then the
# FILL_ERROR patch over it
$(METAL)/source.sha256: flow-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) $(GRADE_PATCH) $(METAL_PATCH) $(REPAIR_PATCH) scripts/eco_design.py > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(METAL_DESIGN): $(METAL)/source.sha256
	@echo "metal: patched copy in $(METAL_SRC)"
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(METAL_SRC)
	@patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(GRADE_PATCH)
	@patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(METAL_PATCH)
	@patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $(REPAIR_PATCH)
	@$(PYTHON) scripts/eco_design.py --copy $(METAL_SRC) --out $@ --period clk=$(GRADE_PERIOD_PS)e-3

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

METAL_ENV = $(SPARE_ENV)

metal_patch_inputs  = $(METAL_BASE_ODB) $(SDC_FILES) flow/config.tcl flow/setup.tcl metal/settings.tcl metal/patch.tcl
metal_route_inputs  = $(METAL_PATCH_ODB) flow/config.tcl flow/setup.tcl metal/settings.tcl metal/route.tcl
metal_splice_inputs = $(METAL_ROUTE_DEF) metal/splice_def.py
metal_final_inputs  = $(METAL_SPLICED) $(SDC_FILES) flow/config.tcl flow/setup.tcl metal/final.tcl
metal_gds_inputs    = $(METAL_FINAL_DEF) flow/config.tcl flow/stream_gds.py
metal_views_inputs  = $(METAL_FINAL) $(METAL_FLOW)/final/$(DESIGN).spef $(SDC_FILES) constraints/shift.sdc \
                      flow/config.tcl flow/views.tcl
metal_reference_inputs = $(METAL_SYNTH) $(SPARE_FLOW)/final/$(DESIGN).v metal/settings.tcl metal/reference.py

# 2.1's layout is brought up to date first, by its own stamps.
.PHONY: metal-base
metal-base: $(GRADE_DESIGN) $(FLOORPLAN_DEF)
	@$(SPARE_MAKE) final

$(METAL_FLOW)/%/inputs.sha256: flow-force
	@mkdir -p $(@D)
	@{ echo '$(SYNTHESIS_VERSION) $(LAYOUT_VERSION)'; sha256sum $(metal_$*_inputs) tools/tools.mk tools/eco.mk; } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(METAL_FLOW)/patch/inputs.sha256: metal-base
$(METAL_FLOW)/route/inputs.sha256: $(METAL_PATCH_ODB)
$(METAL_FLOW)/splice/inputs.sha256: $(METAL_ROUTE_DEF)
$(METAL_FLOW)/final/inputs.sha256: $(METAL_SPLICED)
$(METAL_FLOW)/gds/inputs.sha256: $(METAL_FINAL_DEF)
$(METAL_FLOW)/views/inputs.sha256: $(METAL_FINAL)
$(METAL_FLOW)/reference/inputs.sha256: metal-synth metal-base

# ------------------------------------------------------------------------------
# Layout ECO
# ------------------------------------------------------------------------------

# 2.1's final database is the start. The patch step rewires the spare cells
# and lists the nets whose pins changed; the route step routes those alone
# in a scratch database where every other wire is held; the splice puts
# their wires into the patched DEF, which the final step reads.
$(METAL_PATCH_ODB) $(METAL_FLOW)/patch/$(DESIGN).def &: export FLOW_BUILD = $(METAL_FLOW)
$(METAL_PATCH_ODB) $(METAL_FLOW)/patch/$(DESIGN).def &: export METAL_BASE_ODB := $(METAL_BASE_ODB)
$(METAL_PATCH_ODB) $(METAL_FLOW)/patch/$(DESIGN).def &: $(METAL_FLOW)/patch/inputs.sha256
	@echo "metal patch: log in $(METAL_FLOW)/patch/patch.log"
	@export $(METAL_ENV); $(call run_metal,patch,$(METAL_FLOW)) || { rm -f $(METAL_PATCH_ODB); tail -20 $(METAL_FLOW)/patch/patch.log; exit 1; }
	@grep -h '^metal' $(METAL_FLOW)/patch/patch.log

$(METAL_ROUTE_DEF): export FLOW_BUILD = $(METAL_FLOW)
$(METAL_ROUTE_DEF): $(METAL_FLOW)/route/inputs.sha256
	@echo "metal route: log in $(METAL_FLOW)/route/route.log"
	@export $(METAL_ENV); $(call run_metal,route,$(METAL_FLOW)) || { rm -f $@; tail -20 $(METAL_FLOW)/route/route.log; exit 1; }
	@grep -h '^metal\|^route violations' $(METAL_FLOW)/route/route.log

$(METAL_SPLICED): $(METAL_FLOW)/splice/inputs.sha256
	@$(PYTHON) metal/splice_def.py --patched $(METAL_FLOW)/patch/$(DESIGN).def --routed $(METAL_ROUTE_DEF) \
	    --nets $(METAL_FLOW)/patch/$(DESIGN).changed --layers $(METAL_ROUTE_LAYERS) --out $@ \
	    || { rm -f $@; exit 1; }

$(METAL_FINAL) $(METAL_FINAL_DEF) &: export FLOW_BUILD = $(METAL_FLOW)
$(METAL_FINAL) $(METAL_FINAL_DEF) &: export METAL_SPLICED_DEF := $(METAL_SPLICED)
$(METAL_FINAL) $(METAL_FINAL_DEF) &: $(METAL_FLOW)/final/inputs.sha256
	@echo "metal final: log in $(METAL_FLOW)/final/final.log"
	@export $(METAL_ENV); $(call run_metal,final,$(METAL_FLOW)) || { rm -f $(METAL_FINAL); tail -20 $(METAL_FLOW)/final/final.log; exit 1; }
	@grep -h '^Design area\|^flavours\| timing: setup' $(METAL_FLOW)/final/final.log

$(METAL_GDS): $(METAL_FLOW)/gds/inputs.sha256
	@echo "metal GDS: log in $(METAL_FLOW)/gds/gds.log"
	@$(PYTHON) flow/stream_gds.py --def $(METAL_FINAL_DEF) --out $@ \
	    --tech $(call kit_files,set layer_tech) \
	    $(addprefix --lef ,$(call kit_files,kit_lefs)) \
	    $(addprefix --gds ,$(wildcard $(call kit_files,set gds_dir)/*.gds)) \
	    --empty '$(subst $(eval) ,|,$(call kit_files,set sram_cells))' > $(METAL_FLOW)/gds/gds.log 2>&1 \
	    || { rm -f $@; tail -5 $(METAL_FLOW)/gds/gds.log; exit 1; }
	@cat $(METAL_FLOW)/gds/gds.log

# ------------------------------------------------------------------------------
# Equivalence reference
# ------------------------------------------------------------------------------

# The patched RTL's synthesis, then the spare cells that the ECO leaves
# unused, wired as in 2.1's layout but with each cluster gate's enable on its
# TIEHI, so that every register of the ECO layout has its counterpart. It
# reads nothing of the ECO's layout, so it stands before the ECO runs. Synthesis runs in a
# flow folder of its own, apart from the ECO's stages.
metal-synth: $(METAL_DESIGN)
	@$(METAL_ENV) $(MAKE) --no-print-directory FLOW=$(METAL_SYNTH_FLOW) DESIGN_JSON=$(METAL_DESIGN) synth

$(METAL_REFERENCE): $(METAL_FLOW)/reference/inputs.sha256
	@$(PYTHON) metal/reference.py --synth $(METAL_SYNTH) --layout $(SPARE_FLOW)/final/$(DESIGN).v \
	    --settings metal/settings.tcl --out $@ || { rm -f $@; exit 1; }

# The ECO's routed netlist against the patched RTL, by the proof that the
# released flow runs on its placed netlist. The proof reads the synthesis
# stages as hints, so the netlist is copied beside them. As an own check it
# prints one verdict line, and a proof that ends without an answer fails.
.PHONY: metal-equiv metal-equiv-run check-equiv
EQUIV_NETLIST ?= $(METAL_FLOW)/final/$(DESIGN).v

metal-equiv: $(METAL_GDS) metal-synth
	@$(MAKE) --no-print-directory check-equiv CHECKS=$(METAL)/checks

metal-equiv-run:
	@mkdir -p $(METAL_SYNTH_FLOW)/routed
	@cp $(EQUIV_NETLIST) $(METAL_SYNTH_FLOW)/routed/$(DESIGN).v
	$(call run_equivalence,$(METAL_SYNTH_FLOW),routed/$(DESIGN).v)

check-equiv:
	@mkdir -p $(CHECKS)
	@rm -f $(call equiv_log,$(METAL_SYNTH_FLOW))
	@$(METAL_ENV) $(MAKE) --no-print-directory DESIGN_JSON=$(METAL_DESIGN) metal-equiv-run > $(CHECKS)/equiv.log 2>&1; \
	    status=$$?; verdict=$(call equiv_verdict,$(METAL_SYNTH_FLOW)); \
	    if [ $$status -eq 0 ] && [ -n "$$verdict" ]; then \
	        echo "EQUIV PASS: routed ECO netlist equal to the patched RTL ($$verdict)"; \
	    elif [ -n "$$verdict" ]; then \
	        echo "EQUIV FAIL: routed ECO netlist against the patched RTL: $$verdict, $(call equiv_log,$(METAL_SYNTH_FLOW))"; \
	    else \
	        echo "EQUIV FAIL: cannot run: no verdict, $(CHECKS)/equiv.log"; \
	    fi > $(CHECKS)/equiv.txt; cat $(CHECKS)/equiv.txt; grep -q '^EQUIV PASS' $(CHECKS)/equiv.txt

# ------------------------------------------------------------------------------
# Views of release 2.2
# ------------------------------------------------------------------------------

$(METAL_FLOW)/views/$(DESIGN).gds: $(METAL_GDS)
	@mkdir -p $(@D)
	@cp $< $@

$(filter-out %.gds,$(METAL_VIEWS)) &: export FLOW_BUILD = $(METAL_FLOW)
$(filter-out %.gds,$(METAL_VIEWS)) &: export SDDMM_CLK_PERIOD_PS = $(GRADE_PERIOD_PS)
$(filter-out %.gds,$(METAL_VIEWS)) &: $(METAL_FLOW)/views/inputs.sha256
	@echo "metal views: logs in $(METAL_FLOW)/views"
	@mkdir -p $(METAL_FLOW)/views/constraints
	@cp constraints/func.sdc $(METAL_FLOW)/views/constraints/
	@grep -v '^set_driving_cell' constraints/common.sdc > $(METAL_FLOW)/views/constraints/common.sdc
	@for corner in ss ff; do \
	    export FLOW_CORNER=$$corner FLOW_SDC=$(METAL_FLOW)/views/constraints/func.sdc; \
	    $(call run_layout,views,$(METAL_FLOW),_$$corner) || { tail -20 $(METAL_FLOW)/views/views_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	    export FLOW_CORNER=ss FLOW_MODE=$$mode FLOW_SDC=constraints/$$mode.sdc; \
	    $(call run_layout,views,$(METAL_FLOW),_$$mode) || { tail -20 $(METAL_FLOW)/views/views_$$mode.log; exit 1; }; \
	done
	@for corner in ss ff; do cp $(METAL_FLOW)/final/$(DESIGN).spef $(METAL_FLOW)/views/$(DESIGN)_$$corner.spef; done
	@grep -h '^views:' $(addprefix $(METAL_FLOW)/views/views_,ss.log ff.log func.log shift.log)

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------

# The own checks of release 2.1 on the ECO layout, with its clock targets.
# The spare flops are clocked now, behind gates with their enables tied
# high, which the layout's timer passes no edge through, so the clock check
# leaves them out and sign-off's clock check times them. The spare check
# takes the gates' enables on TIEHI and the cells that the ECO used.
# The recovery check compares with 2.1's database before its recovery, whose
# cells the ECO keeps.
METAL_USED   := spare_c04_flop0 spare_c04_oai spare_c04_inv0 spare_c04_buffer
METAL_CHECKS := scan xprop power utilization clocks vt spares recovery leakage equiv
METAL_VARS    = DESIGN_JSON=$(METAL_DESIGN) CHECKS=$(METAL)/checks CHECK_FLOW=$(METAL_FLOW) \
                CHECK_DESIGN=$(METAL_DESIGN) CHECK_FIRST=$(SPARE_FLOW)/floorplan/$(DESIGN).def \
                CHECK_SYNTH=$(METAL_SYNTH) RECOVER_BEFORE=$(SPARE_FLOW)/recover/before.def \
                CLOCK_SKEW_MAX=clk=$(GRADE_SKEW_MAX) CLOCK_LEAD_MAX=clk=463 CLOCK_PORT_SKEW_MAX="clk=41 reg_clk=500" \
                CLOCK_MACRO_OFFSET_MAX=u_tag_lookup.u_tag.u_macro:u_miss_ctrl.*=$(GRADE_TAG_OFFSET_MAX) \
                OWN_CHECKS_NAME=$(METAL_NAME) OWN_CHECKS="$(METAL_CHECKS)" VT_MAX_SHARE=$(SPARE_SLVT_MAX) \
                CLOCK_TIED_SINKS='spare_c*_flop*/CLK' SPARES_ARGS="--gate-enable high --used $(METAL_USED)"
METAL_MAKE    = $(METAL_ENV) $(MAKE) --no-print-directory $(METAL_VARS)
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff_metal

.PHONY: signoff-metal metal-own-checks metal-check-faults metal-check-floorplan metal-compare metal-picture

metal-own-checks: $(METAL_GDS) $(METAL_DESIGN) metal-synth
	@$(METAL_MAKE) own-checks

# The ECO keeps 2.1's base layers (sign-off's frozen check), so the
# floorplan judged is 2.1's, on its placed layout.
metal-check-floorplan: metal-base
	@$(METAL_ENV) $(PYTHON) scripts/check_floorplan.py --config flow/config.tcl \
	    --floorplan $(SPARE_FLOW)/floorplan/$(DESIGN).def --limits signoff/$(DESIGN)_1200.limits.toml \
	    --def $(SPARE_FLOW)/place/$(DESIGN).def

metal-check-faults:
	@$(METAL_MAKE) check-faults check-spare-faults
	@mkdir -p $(METAL)/checks/faults
	@sed -f tests/cases/spares_gate_enable_low.sed $(METAL_FLOW)/final/$(DESIGN).v > $(METAL)/checks/faults/spares_enable_low.v
	@$(METAL_MAKE) --no-print-directory metal-spares-fault
	@$(MAKE) --no-print-directory metal-equiv-fault

# A missing netlist must fail the equivalence check.
.PHONY: metal-equiv-fault
metal-equiv-fault:
	@mkdir -p $(METAL)/checks/faults
	@if $(MAKE) --no-print-directory check-equiv CHECKS=$(METAL)/checks/faults/equiv \
	        EQUIV_NETLIST=$(METAL)/checks/faults/missing.v > $(METAL)/checks/faults/equiv_missing.txt 2>&1; then \
	    echo "equiv_missing: passed a missing netlist"; exit 1; fi
	@grep -q 'EQUIV FAIL: cannot run' $(METAL)/checks/faults/equiv/equiv.txt \
	    || { echo "equiv_missing: no 'EQUIV FAIL: cannot run'"; exit 1; }
	@echo "equiv_missing: detected (EQUIV FAIL: cannot run)"

# A 2.1 gate enable left on TIELO must fail the 2.2 spare check.
.PHONY: metal-spares-fault
metal-spares-fault:
	$(call case_fault,spares_gate_enable_low.sed,$(CHECK_SPARES) --def $(CHECK_DEF) \
	    --netlist $(FAULTS)/spares_enable_low.v $(SPARES_ARGS))

# The sign-off command, the own checks and the floorplan check on the ECO
# layout, then every own check's fault cases. Each runs whatever the others
# give.
signoff-metal: $(METAL_GDS) $(METAL_VIEWS) $(METAL_REFERENCE) $(METAL_DESIGN)
	-signoff run $(METAL_SIGNOFF) --out $(METAL_SIGNOFF_OUT) -j $(SIGNOFF_CORES); echo $$? > $(METAL_SIGNOFF_OUT).exit
	-$(MAKE) --no-print-directory metal-own-checks; echo $$? > $(METAL_SIGNOFF_OUT).checks
	-$(MAKE) --no-print-directory metal-check-floorplan; echo $$? > $(METAL_SIGNOFF_OUT).floorplan
	-$(MAKE) --no-print-directory metal-check-faults metal-fill-error-fault; echo $$? > $(METAL_SIGNOFF_OUT).faults
	@test "$$(cat $(addprefix $(METAL_SIGNOFF_OUT).,exit checks floorplan faults))" = "$$(printf '0\n0\n0\n0')"

# The 2.2 views against those of 2.1: the LEF line by line, and the Liberty
# arcs that moved by 1 ps or more at each corner
metal-compare: $(METAL_VIEWS)
	@$(SPARE_MAKE) layout-views
	@$(PYTHON) scripts/compare_views.py --lef $(SPARE_FLOW)/views/$(DESIGN).lef $(METAL_FLOW)/views/$(DESIGN).lef \
	    $(foreach corner,ss ff,--liberty $(SPARE_FLOW)/views/$(DESIGN)_$(corner).lib $(METAL_FLOW)/views/$(DESIGN)_$(corner).lib) \
	    > $(METAL)/views_compare.txt || { cat $(METAL)/views_compare.txt; exit 1; }
	@cat $(METAL)/views_compare.txt

# The ECO layout's picture, with the cells that the ECO rewired in a colour
# of their own
$(METAL_FLOW)/final/layout.png: $(METAL_FINAL_DEF) flow/config.tcl flow/picture.py $(METAL_SIGNOFF)
	@$(PYTHON) flow/picture.py --def $(METAL_FINAL_DEF) --width $(PICTURE_WIDTH) --out $@ \
	    --highlight $(METAL_USED) \
	    $(addprefix --lef ,$(call kit_files,kit_lefs)) > $(METAL_FLOW)/final/picture.log 2>&1 \
	    || { rm -f $@; tail -5 $(METAL_FLOW)/final/picture.log; exit 1; }
	@cat $(METAL_FLOW)/final/picture.log

metal-picture: $(METAL_FLOW)/final/layout.png

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# The lock, the patched design and its bench, and the patched unit bench of
# the registers
metal-ci: metal-unit
	signoff run $(METAL_SIGNOFF) -j 8 --out $(BUILD)/signoff/metal_function --only lock,design,bench

metal-unit: $(METAL_DESIGN)
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f $(CURDIR)/tests/unit/interface/unit.mk unit-interface \
	    BUILD=$(abspath $(METAL)) SIM="$(SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    UNIT_INTERFACE_BENCHES=csr_tb UNIT_INTERFACE_EXTRA=

# ------------------------------------------------------------------------------
# FILL_ERROR faults
# ------------------------------------------------------------------------------

# Each case is a patch over the 2.2 copy, built into a copy of its own. The
# errors run of the damaged bench must fail with the message on the case's
# first line, and a case whose copy or bench cannot be built fails too.
METAL_FAULTS      := $(METAL)/faults
METAL_FAULT_CASES := fill_error_cluster_clock.patch fill_error_status_zero.patch
METAL_PERIOD_NS    = $(shell $(PYTHON) -c "import json; print(json.load(open('$(METAL_DESIGN)'))['clocks'][0]['period_ns'])")

.PHONY: metal-fill-error-fault

metal-fill-error-fault: $(METAL_DESIGN)
	@set -e; for case in $(METAL_FAULT_CASES); do \
	  name=$${case%.patch}; copy=$(abspath $(METAL_FAULTS))/$$name; log=$$copy/errors.log; \
	  expect=$$(sed -n '1s/^# expect: //p' tests/cases/$$case); \
	  test -n "$$expect" || { echo "$$name: no expected message"; exit 1; }; \
	  rm -rf $$copy && mkdir -p $$copy && cp -a $(METAL_SRC) $$copy/src; \
	  patch -d $$copy/src -p1 --quiet --no-backup-if-mismatch < tests/cases/$$case; \
	  $(MAKE) --no-print-directory -s -C $$copy/src -f tb/tb.mk $$copy/tb/bench \
	      BUILD=$$copy SIM="$(SIM)" PYTHON="$(PYTHON)"; \
	  $$copy/tb/bench +test=errors +period_ns=$(METAL_PERIOD_NS) > $$log 2>&1 < /dev/null || true; \
	  if grep -q '^BENCH PASS' $$log; then echo "$$name: passed a damaged copy, see $$log"; exit 1; fi; \
	  grep -qF -- "BENCH FAIL: $$expect" $$log || { echo "$$name: no '$$expect', see $$log"; exit 1; }; \
	  echo "$$name: detected ($$(grep -m1 -o 'BENCH FAIL: .*' $$log))"; \
	done

# ------------------------------------------------------------------------------
# Power datasheet
# ------------------------------------------------------------------------------

# Power of the spare flops' clock path (flops, cluster gates, the tree
# buffers behind the gates and the spare clock buffers) in each window of the
# last power check, at TT
METAL_POWER := $(METAL)/checks/power
.PHONY: metal-spare-clock-power
metal-spare-clock-power:
	@mkdir -p $(METAL)/checks/spare_clock_power
	@CHECK_OUT=$(abspath $(METAL))/checks/spare_clock_power CHECK_CORNER=TT \
	    CHECK_NETLIST=$(abspath $(METAL_POWER))/netlist.v CHECK_SPEF=$(abspath $(METAL_FLOW))/final/$(DESIGN).spef \
	    CHECK_WINDOWS="$(foreach window,full partial idle,$(window) $(abspath $(METAL_POWER))/$(window).vcd)" \
	    openroad -no_init -exit scripts/spare_clock_power.tcl > $(METAL)/checks/spare_clock_power/log.txt 2>&1 \
	    || { tail -5 $(METAL)/checks/spare_clock_power/log.txt; exit 1; }
	@$(PYTHON) scripts/spare_clock_power.py --reports $(METAL)/checks/spare_clock_power \
	    --full-mw $$($(PYTHON) -c "import json; print(json.load(open('$(METAL_POWER)/results.json'))['power']['TT']['full']['standard_mw'])")

# Release 2.2's power datasheet, from the results of its last power check
.PHONY: metal-power-table
metal-power-table:
	$(PYTHON) scripts/power_table.py --results $(METAL)/checks/power/results.json --out doc/power_1200_metal.rst \
	    --title "sddmm_engine release 2.2: Power" --check metal-own-checks --table-target metal-power-table \
	    --sram fakeram_256x128=3.40 fakeregfile_64x64=1.70 fakeram7_64x28=1.14 --sram-period 0.833
