# ==============================================================================
# final.tcl        fill, final database, netlist, parasitics and reports
# ==============================================================================

source flow/setup.tcl

read_db [stage_file eco odb]
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, in every flavour. The kit's decap cells draw M1 shapes
# that the wires, routed before them, may come too close to, and they leak.
# Each row's implant needs fillers of its own kind.
set fillers {}
foreach cell $fill_cells {
    foreach flavor $vt_flavors {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies 0
check_antennas -report_file $flow_dir/final/antennas.txt
save_stage final

# Taps and fillers have no function, so the netlist leaves them out.
write_verilog -remove_cells [concat $tap_cell $fillers] [stage_file final v]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef [stage_file final spef]
read_parasitics [stage_file final spef]
check_constraints final
write_sdc [stage_file final sdc]
report_clock_tree final
report_stage_timing final
