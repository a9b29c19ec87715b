# ==============================================================================
# power_report.tcl        power of each activity window, as JSON
# ==============================================================================

source flow/config.tcl

set out_dir $::env(CHECK_OUT)
set scope   activity_dump/bench/dut

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file [kit_lefs] {
    read_lef $file
}
foreach file [kit_liberty $::env(CHECK_CORNER)] {
    read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

read_sdc constraints/func.sdc

# A routed netlist has its clock tree, whose slews set the flops' clock pin
# power.
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

# Each window's activity replaces the last, since every window's dump holds
# the same pins.
foreach {name vcd} $::env(CHECK_WINDOWS) {
    read_vcd -scope $scope $vcd
    report_activity_annotation > $out_dir/$name.annotation.txt
    report_power -format json -digits 6 > $out_dir/$name.power.json
    puts "window $name reported"
}
