# ==============================================================================
# setup.tcl        libraries, corners, wire values and stage checks
# ==============================================================================

source flow/config.tcl

set flow_dir $::env(FLOW_BUILD)
set_thread_count $threads

# Each stage writes into its own folder, named after it.
proc stage_file {stage extension} {
    return $::flow_dir/$stage/$::design.$extension
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The SRAMs have one typical view, which serves both corners.
define_corners {*}$corners
foreach {corner tag} $corner_tags {
    foreach file [kit_liberty $tag] {
        read_liberty -corner $corner $file
    }
}

foreach pattern $dont_use {
    set_dont_use [get_lib_cells $pattern]
}

# ------------------------------------------------------------------------------
# Stage steps
# ------------------------------------------------------------------------------

proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

# The flow leaves scan_en free, and times the SRAMs' clock to output as a
# slow-corner view would give it (316 ps for the typical 218 ps).
proc read_constraints {} {
    set ::flow_scan_free 1
    read_sdc constraints/func.sdc
    set srams [get_lib_cells [lmap cell $::sram_cells { string cat */ $cell }]]
    set_timing_derate -late $::macro_derate -cell_delay $srams
}

# The kit has one set of extraction rules, so one SPEF is read for each
# corner, as sign-off reads it.
proc read_parasitics {file} {
    foreach corner $::corners {
        read_spef -corner $corner $file
    }
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            lassign $other_box x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $edges
    }
    if {[llength $faults]} {
        error "illegal macros:\n  [join $faults "\n  "]"
    }
    puts "macros legal: [expr {[llength $boxes] / 2}]"
}

# Every endpoint constrained and every register clocked. The reset ports
# carry a bound rather than an input delay, so missing input delays are left
# to the sign-off check.
proc check_constraints {stage} {
    set report $::flow_dir/$stage/check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[string trim $text] ne ""} {
        error "constraints incomplete:\n$text"
    }
    puts "constraints complete"
}

# Share of each threshold flavour among the standard cells, without taps
# and fillers
proc report_flavors {} {
    array set count {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
            incr count($flavor)
            incr total
        }
    }
    set share [expr {double($count(SL)) / $total}]
    puts [format "flavours of %d cells: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total $count(L) $count(R) $count(SL) [expr {100 * $share}]]
    return $share
}

proc check_supplies {floorplanning} {
    foreach net {VDD VSS} {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, with one summary line
# that the make step and the run table pick up. A suffix keeps the reports
# of an earlier point of the stage apart.
proc report_stage_timing {stage {suffix ""}} {
    set folder $::flow_dir/$stage
    report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
        > $folder/setup_ss$suffix.txt
    report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
        > $folder/hold_ff$suffix.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits$suffix.txt
    report_design_area
    report_flavors
    puts [format "%s%s timing: setup ss wns %.1f tns %.1f, hold ff wns %.1f tns %.1f" $stage $suffix \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
}

# Gcell edges over the derated capacity, as the congestion report lists them
proc report_overflow {report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*bbox} $line]} {
                incr count
            }
        }
        close $channel
    }
    puts "overflow: $count gcell edges over the derated capacity"
    return $count
}

# Latency and skew of each clock at both corners
proc report_clock_tree {stage} {
    set report $::flow_dir/$stage/clock_tree.txt
    report_cts -out_file $::flow_dir/$stage/cts.txt
    foreach corner $::corners {
        report_clock_latency -corner $corner >> $report
        report_clock_skew -setup -corner $corner >> $report
        report_clock_skew -hold -corner $corner >> $report
    }
}

# Violations left by the detailed router, from its report
proc report_route_violations {stage report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $channel
    }
    puts "$stage violations: $count"
    return $count
}
