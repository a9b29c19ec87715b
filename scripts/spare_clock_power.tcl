# ==============================================================================
# spare_clock_power.tcl        power of the spare flops' clock path
# ==============================================================================

source flow/config.tcl

set out_dir $::env(CHECK_OUT)
set corner  $::env(CHECK_CORNER)
set scope   activity_dump/bench/dut

foreach file [kit_lefs] {
    read_lef $file
}
define_corners $corner
foreach file [kit_liberty $corner] {
    read_liberty -corner $corner $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_sdc constraints/func.sdc
read_spef -corner $corner $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The tree buffer of each cluster sits between its gate and its flops. The
# 48 spare clock buffers hang on that buffer's output in the control strip.
set groups [dict create \
    flops         [get_cells spare_c*_flop*] \
    gates         [get_cells spare_c*_gate] \
    tree_buffers  [get_cells clkbuf_*spare_c*] \
    clock_buffers [get_cells spare_c*_clock_buffer]]

foreach {name vcd} $::env(CHECK_WINDOWS) {
    read_vcd -scope $scope $vcd
    dict for {group cells} $groups {
        report_power -corner $corner -instances $cells > $out_dir/$name.$group.txt
        puts "window $name group $group: [llength $cells] cells"
    }
}
