# ==============================================================================
# shift_model.tcl        timing model of the scan shift mode
# ==============================================================================

source flow/config.tcl

set flow_dir  $::env(FLOW_BUILD)
set views_dir $flow_dir/views
set corner    $::env(FLOW_CORNER)
set_thread_count $threads

# One corner a session, because a session that holds both gives the fast
# model the slow delays and hides its hold misses.
define_corners $corner
foreach file [kit_liberty [dict get $corner_tags $corner]] {
    read_liberty -corner $corner $file
}
read_db $flow_dir/final/$design.odb
read_spef -corner $corner $flow_dir/final/$design.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The shift budgets also count from the mean arrival of the built tree. The
# SPEF is read again after the constraints, because the port loads that
# they set are otherwise timed without the parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $flow_dir/final/$design.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set library ${design}_${corner}_shift
file mkdir $views_dir
write_timing_model -corner $corner -library_name $library $views_dir/$library.lib
puts "shift model: $library at $corner"
