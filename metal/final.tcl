# ==============================================================================
# final.tcl        spliced ECO layout, netlist, parasitics and reports
# ==============================================================================

source flow/setup.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $::env(METAL_SPLICED_DEF)
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies 0
check_antennas -report_file $flow_dir/final/antennas.txt
save_stage final

# Taps and fillers have no function, so the netlist leaves them out.
set fillers {}
foreach cell $fill_cells {
    foreach flavor $vt_flavors {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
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
