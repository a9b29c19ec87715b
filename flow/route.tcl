# ==============================================================================
# route.tcl        detailed route, antennas and extracted timing
# ==============================================================================

source flow/setup.tcl

read_db [stage_file groute odb]
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set violations $flow_dir/route/violations.rpt
detailed_route -output_drc $violations -droute_end_iter $route_iterations -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_antennas -report_file $flow_dir/route/antennas.txt
check_placement -verbose
check_macros
check_supplies 0
report_route_violations route $violations

# Extraction drops the router's patches, so the database is saved first.
save_stage route

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef [stage_file route spef]
read_parasitics [stage_file route spef]
check_constraints route
report_clock_tree route
report_stage_timing route
