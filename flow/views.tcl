# ==============================================================================
# views.tcl        hand-off views of one corner or one mode
# ==============================================================================

source flow/config.tcl

set flow_dir  $::env(FLOW_BUILD)
set views_dir $flow_dir/views
set corner    $::env(FLOW_CORNER)
set_thread_count $threads

# Each session holds only its own corner, so that the fast model gets the
# fast clock to output.
define_corners $corner
foreach file [kit_liberty [dict get $corner_tags $corner]] {
    read_liberty -corner $corner $file
}
read_db $flow_dir/final/$design.odb
read_spef -corner $corner $flow_dir/final/$design.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the built tree.
# Port loads set after the parasitics are timed wrongly until the SPEF is
# read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $flow_dir/final/$design.spef

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

# A mode's session writes its constraints as they were read, and nothing
# else.
if {[info exists ::env(FLOW_MODE)]} {
    write_sdc -digits 6 $views_dir/${design}_$::env(FLOW_MODE).sdc
    puts "views: constraints of mode $::env(FLOW_MODE) at $corner"
    return
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "views: timing model at $corner"

if {$corner ne [lindex $corners 0]} {
    return
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so that the
# top routes nothing across the macro and reaches each pin from outside.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Taps, fillers and decaps have no function, so the logical netlist leaves
# them out. The physical netlist keeps every cell and the supply pins.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_physical.v
puts "views: abstract and netlists, [llength $physical] physical cell types left out: $physical"
