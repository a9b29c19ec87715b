# ==============================================================================
# tools.mk        command lines of synthesis, layout and equivalence
# ==============================================================================

# Versions, hashed into each step's stamp so that a new tool redoes the step.
SYNTHESIS_VERSION = $(shell gatesyn --version)
LAYOUT_VERSION    = $(shell laypnr --version)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# SIM builds a two-state simulation from Verilator's options; FOUR_STATE_SIM
# compiles and runs a bench at once, in four states.
SIM            ?= poppy verilate
FOUR_STATE_SIM ?= poppy sim

# A run that starts as sign-off's mutant check starts it: seed 1, every
# variable and unknown at ones
SIM_RUN_START  ?= +verilator+seed+1 +verilator+rand+reset+1

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1) output folder, also in SYNTH_OUT. The design comes in SYNTH_TOP,
# SYNTH_FILES, SYNTH_INCLUDES and SYNTH_RESETS.
run_synthesis = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# A layout step runs under --no-guess, so that a constraint that matches
# nothing stops it. check_run names the checks that end the step, and slack is
# left to the reports. The codes let pass:
#   STA-1140  the SRAMs' one typical view, read for both corners
#   STA-1122  arcs that the kit's fast RVT views group otherwise than the slow
#   STA-1556  check_run's own timing checks, which name no corner
#   ANT-9700  the kit's technology LEF, which holds no antenna rule
#   DRT-9890  its density rules, which the router does not enforce
LAYOUT_ALLOW  := STA-1140,STA-1122,STA-1556,ANT-9700,DRT-9890
floorplan_run := power_grid clocked
place_run     := placement power_grid clocked timed
cts_run       := placement power_grid clocked timed
groute_run    := placement power_grid clocked timed
route_run     := placement power_grid clocked timed routed route_violations
eco_run       := placement power_grid clocked timed routed route_violations
final_run     := placement power_grid clocked timed routed route_violations
views_run     := clocked

# The timing views leave out the crossing bounds between the two clocks,
# which name -to (LPN-0006), so their arcs between the clocks are tighter.
views_allow   := LPN-0006

# $(1) step, $(2) flow folder, $(3) an optional suffix of the log's name:
# runs flow/$(1).tcl into $(2)/$(1)/$(1)$(3).log.
run_layout = printf 'check_run {%s}\nsource flow/%s.tcl\n' '$($(1)_run)' $(1) > $(2)/$(1)/$(1)$(3).run.tcl && \
             laypnr --no-guess --allow $(LAYOUT_ALLOW)$(addprefix $(comma),$($(1)_allow)) --run-record $(2)/$(1)/$(1)$(3).run.json \
             -exit $(2)/$(1)/$(1)$(3).run.tcl > $(2)/$(1)/$(1)$(3).log 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(1) flow folder, $(2) netlist in it. eqcheck refuses a path through a link
# and inputs in its own folder, so it runs in the folder's real path with the
# inputs one below. Only exit 0 is a proof.
SS_LIBERTY    = $(shell echo 'source flow/config.tcl; puts [kit_liberty SS]' | tclsh)
comma        := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SS_LIBERTY)))

define run_equivalence
@mkdir -p $(1)/equiv
@gatesyn ref --top $(RTL_TOP) $(RTL_FILES) $(addprefix -I ,$(RTL_INC)) $(addprefix --lib ,$(SS_LIBERTY)) \
    --all-boxes --remove-port scan_out --findings $(1)/equiv/ref.findings -o $(1)/equiv/ref.v > $(1)/equiv/ref.log 2>&1
@$(PYTHON) scripts/drop_ports.py $(1)/$(2) $(1)/equiv/net.v scan_out
@sed -e 's|@TOP@|$(RTL_TOP)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv.yaml > $(1)/equiv/job.yaml
@cd $$(realpath $(1)) && eqcheck --config equiv/job.yaml > equiv/eqcheck.txt 2>&1 || { tail -5 equiv/eqcheck.txt; exit 1; }
@tail -1 $(1)/equiv/eqcheck.txt
endef
