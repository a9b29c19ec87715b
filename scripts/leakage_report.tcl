# ==============================================================================
# leakage_report.tcl        leakage of every instance in each window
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

define_corners {*}$corners
foreach corner $corners {
    foreach file [kit_liberty $corner] {
        read_liberty -corner $corner $file
    }
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

read_sdc constraints/func.sdc

# Leakage needs no parasitics. They are read as in the power check, so that
# the sums here can be held against that check's figures.
if {$::env(CHECK_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
    set_propagated_clock [all_clocks]
}

set instances  [get_cells *]
set clock_pins [get_pins */CLK]

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

# A clock pin that the dump does not annotate takes its clock's activity from
# the constraints (origin "clock", duty 0.5), so the origin is kept with the
# duty.
foreach {name vcd} $::env(CHECK_WINDOWS) {
    read_vcd -scope $scope $vcd

    set stream [open $out_dir/$name.clock_pins.txt w]
    foreach pin $clock_pins {
        puts $stream "[get_full_name $pin] [get_property $pin activity]"
    }
    close $stream

    foreach corner $corners {
        report_power -instances $instances -scene $corner -digits 6 > $out_dir/$name.$corner.leakage.txt
    }
    puts "window $name reported"
}
