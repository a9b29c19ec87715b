# ==============================================================================
# power_report.tcl        power of each activity window, as JSON
# ==============================================================================

source flow/config.tcl

set out_dir $::env(CHECK_OUT)
set corners $::env(CHECK_CORNERS)
set scope   activity_dump/bench/dut

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file [kit_lefs] {
    read_lef $file
}

# One scene for each corner. The SRAMs have one typical view, which every
# corner reads.
define_corners {*}$corners
foreach corner $corners {
    foreach file [kit_liberty $corner] {
        read_liberty -corner $corner $file
    }
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

read_sdc constraints/func.sdc

# A routed netlist has its clock tree, whose slews set the flops' clock pin
# power. The kit has one set of extraction rules, so every corner reads the
# same parasitics. Each corner reads them itself, because a SPEF read once
# gives the other corners loads close to the first corner's.
if {$::env(CHECK_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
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
    foreach corner $corners {
        report_power -scene $corner -format json -digits 6 > $out_dir/$name.$corner.power.json
    }
    puts "window $name reported"
}
