# ==============================================================================
# eco.mk        layout command line of the ECO's own scripts
# ==============================================================================

# As run_layout in tools.mk, for a script outside flow/: $(1) step, $(2) flow
# folder, $(3) script. The checks that end the step are eco_$(1)_run. The
# patch step is not timed, since its routed wires would be timed by
# estimates, and detailed route follows at once.
run_layout_script = printf 'check_run {%s}\nsource %s\n' '$(eco_$(1)_run)' $(3) > $(2)/$(1)/$(1).run.tcl && \
                    laypnr --no-guess --allow $(LAYOUT_ALLOW) --run-record $(2)/$(1)/$(1).run.json \
                    -exit $(2)/$(1)/$(1).run.tcl > $(2)/$(1)/$(1).log 2>&1

eco_chains_run  :=
eco_netlist_run :=
eco_groute_run  := placement power_grid
eco_eco_run     := placement power_grid clocked timed routed route_violations

# Release 2.2's metal ECO, as run_layout for metal/$(1).tcl: $(1) step, $(2)
# flow folder. The scratch route step holds every other wire as special
# wiring, so only its own violations are judged there.
metal_patch_run := placement power_grid
metal_route_run := route_violations
metal_final_run := placement power_grid clocked timed routed route_violations

run_metal = printf 'check_run {%s}\nsource metal/%s.tcl\n' '$(metal_$(1)_run)' $(1) > $(2)/$(1)/$(1).run.tcl && \
            laypnr --no-guess --allow $(LAYOUT_ALLOW) --run-record $(2)/$(1)/$(1).run.json \
            -exit $(2)/$(1)/$(1).run.tcl > $(2)/$(1)/$(1).log 2>&1

# The equivalence run's log in flow folder $(1), and its verdict in the
# project's words as a shell expression, empty when the run wrote none
equiv_log     = $(1)/equiv/eqcheck.txt
equiv_verdict = $$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(call equiv_log,$(1)) 2>/dev/null | tail -1 | \
                sed -e 's/Verdict: EQUIVALENT/proved equal/' -e 's/Verdict: NOT-EQUIVALENT/differs/' \
                    -e 's/Verdict: [A-Z-]*/no answer/')
