# ==============================================================================
# spares_hold.tcl        clocked spare cells held behind the tree
# ==============================================================================

source flow/setup.tcl

read_db [stage_file cts odb]
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The clocked spares join the tree as sinks, so they are held only now.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {[string match spare_c*_clock [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spare cells held after the clock tree: $held"

check_placement -verbose
check_constraints cts
save_stage cts
