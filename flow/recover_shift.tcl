# ==============================================================================
# recover_shift.tcl        shift-mode timing after the recovery swaps
# ==============================================================================

source flow/setup.tcl

read_db [stage_file eco odb]
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
read_parasitics [stage_file eco spef]

# The swaps were judged in the functional mode. Shift must still meet
# setup at SS and hold at FF.
set setup [sta::worst_slack -max -corner ss]
set hold [sta::worst_slack -min -corner ff]
puts [format "recovery in shift: setup ss wns %.1f, hold ff wns %.1f" $setup $hold]
if {$setup < 0 || $hold < 0} {
    error "the recovered layout misses shift timing"
}
