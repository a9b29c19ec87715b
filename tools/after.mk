# ==============================================================================
# after.mk        layout checks of the scripts run after a step
# ==============================================================================

# check_run names of the checks that end each script, as tools.mk gives
# them for the steps. These stay out of tools.mk, whose sums join every
# step's stamp.
spares_run      := power_grid clocked
spares_hold_run := placement power_grid clocked timed
recover_run     := placement power_grid clocked timed routed route_violations

# $(1) script: a timing script of the project's own checks, run by the
# layout tool from the project's root
run_timing_check = laypnr -threads 4 -exit $(1)
recover_shift_run := placement power_grid clocked routed
