# ==============================================================================
# groute.tcl        global route, repair on its wires, antennas
# ==============================================================================

source flow/setup.tcl

read_db [stage_file cts odb]
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M1 holds the cells' pins and rails, so routes start on M2. Clock trunks
# stay on the upper layers.
set_routing_layers -signal [join $route_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The route stops where demand passes the real tracks. Places over the
# derated capacity alone are listed in the congestion report.
set congestion_report $flow_dir/groute/congestion.rpt
global_route -congestion_report_file $congestion_report

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing groute _unrepaired

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and the library no diode, so
# the check stands without a repair.
check_antennas -report_file $flow_dir/groute/antennas.txt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

global_connect
check_placement -verbose
check_macros
check_supplies 0
check_constraints groute

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_tree groute
report_stage_timing groute
report_overflow $congestion_report
save_stage groute
