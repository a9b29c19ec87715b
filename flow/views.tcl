# ==============================================================================
# views.tcl        abstract and timing view of one corner
# ==============================================================================

# Each corner's view comes from a session that holds only that corner, so
# that the fast view gets the fast clock to output.
source flow/config.tcl

set flow_dir $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set_thread_count $threads

define_corners $corner
foreach file [kit_liberty [dict get $corner_tags $corner]] {
    read_liberty -corner $corner $file
}
read_db $flow_dir/final/$design.odb

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The views' copy of the constraints has no driving cells, which the timing
# model would count into every arc at the clock port.
set ::clock_tree_built 1
read_sdc $flow_dir/views/constraints/func.sdc
set srams [get_lib_cells [lmap cell $sram_cells { string cat */ $cell }]]
set_timing_derate -late $macro_derate -cell_delay $srams
set_propagated_clock [all_clocks]
read_spef -corner $corner $flow_dir/final/$design.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -corner $corner -library_name ${design}_$corner $flow_dir/views/${design}_$corner.lib
if {$corner eq [lindex $corners 0]} {
    write_abstract_lef $flow_dir/views/$design.lef
}
