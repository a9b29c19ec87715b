# ==============================================================================
# ir_estimate.tcl        static IR drop estimate of a stage
# ==============================================================================

# Run from the project's root with the flow's environment (FLOW_BUILD),
# IR_STAGE naming the stage whose database is read, IR_LIMITS the limits file
# that holds the macros' power (macro_mw) and IR_VCD a workload dump of the
# power check, or nothing for vectorless activity. Each net's pin voltages go
# to ir/STAGE.NET.voltage.csv in the flow folder.

source flow/config.tcl

set flow_dir $::env(FLOW_BUILD)
set stage    $::env(IR_STAGE)
set out_dir  $flow_dir/ir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Power is taken at the typical corner, as the specification's macro figures
# are, and the drop is judged against its 700 mV supply.
set supply 0.70
define_corners tt
foreach file [kit_liberty TT] {
    read_liberty -corner tt $file
}

set database $flow_dir/$stage/$design.odb
if {![file exists $database]} {
    error "ir estimate: no database $database"
}
read_db $database

# The platform gives M8 and M9 no resistance, and the grid analysis stops
# without one.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ------------------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------------------

read_sdc constraints/func.sdc
set spef $flow_dir/$stage/$design.spef
if {$stage in {floorplan place}} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    if {[file exists $spef]} {
        read_spef -corner tt $spef
    } elseif {$stage eq "cts"} {
        estimate_parasitics -placement
    } else {
        estimate_parasitics -global_routing
    }
}

# Nets that the dump does not name, such as another layout's repair
# buffers, take activity propagated from the named ones. Without a dump
# every input takes the default of 0.1 a cycle, given here because it would
# otherwise be taken silently.
set_power_activity -input -activity 0.1 -duty 0.5
set vcd $::env(IR_VCD)
if {$vcd ne ""} {
    if {![file exists $vcd]} {
        error "ir estimate: no activity dump $vcd"
    }
    read_vcd -scope activity_dump/bench/dut $vcd
    report_activity_annotation
}
report_power -corner tt

# ------------------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------------------

# Each SRAM takes the specification's estimate from the limits file on top
# of its own Liberty power, as sign-off counts it. The tag macros' Liberty
# power is most of the drop at their pins, where the drop is worst.
set limits $::env(IR_LIMITS)
set channel [open $limits]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> cell milliwatts]} {
        set macro_mw($cell) $milliwatts
    }
}
close $channel

set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists macro_mw($master)]} {
        error "ir estimate: $limits gives no macro_mw for $master ($name)"
    }
    set power [expr {[lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3] + $macro_mw($master) * 1e-3}]
    set_pdnsim_inst_power -inst $name -power $power -corner tt
    set macro_total [expr {$macro_total + $power * 1e3}]
}
puts [format "ir estimate: macros %.2f mW with the estimates of %s" $macro_total $limits]

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

# Every node of each net's M9 straps, which are the block's supply pins, is
# held at the ideal supply.
file mkdir $out_dir
set_pdnsim_net_voltage -net VDD -voltage $supply -corner tt
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner tt
foreach net {VDD VSS} {
    set voltages $out_dir/$stage.$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -corner tt -source_type FULL -voltage_file $voltages

    # The worst pin is the lowest on VDD and the highest on VSS.
    set worst ""
    set channel [open $voltages]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        if {![string is double -strict $volts]} {
            error "ir estimate: unreadable line in $voltages: $line"
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $inst $x $y]
        }
    }
    close $channel
    if {$worst eq ""} {
        error "ir estimate: no pin voltages in $voltages"
    }

    lassign $worst drop inst x y
    puts [format "ir estimate: %s worst %.2f mV (%.2f%% of %.0f mV) at %s (%s, %s)" $net [expr {$drop * 1e3}] \
        [expr {100 * $drop / $supply}] [expr {$supply * 1e3}] $inst $x $y]
}
