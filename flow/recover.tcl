# ==============================================================================
# recover.tcl        leakage recovery by like-footprint Vt swaps
# ==============================================================================

source flow/setup.tcl

# Swaps are judged as sign-off times the functional mode, with scan_en held
# at 0, rather than with the flow's free scan_en.
read_db [stage_file eco odb]
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_timing_derate -late $macro_derate -cell_delay [get_lib_cells [lmap cell $sram_cells { string cat */ $cell }]]
set_propagated_clock [all_clocks]
read_parasitics [stage_file eco spef]

set block [ord::get_db_block]
file mkdir $flow_dir/recover
file copy -force [stage_file eco def] $flow_dir/recover/before.def

# ------------------------------------------------------------------------------
# Cells that may change
# ------------------------------------------------------------------------------

# A cell may change only where every path through it starts and ends in the
# lanes, the adder tree, the source buffer or the bank reads. Cones are
# traced through logic from the registers, macros and ports of every other
# unit, on data pins alone.
proc recovery_unit {name} {
    foreach pattern $::recover_units {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc stops_cone {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

proc data_pin {iterm} {
    expr {[$iterm getSigType] ni {POWER GROUND CLOCK} && [[$iterm getMTerm] getName] ni {CLK SE SI}}
}

set protected_sinks {}
set protected_sources {}
set protected_nets_in {}
set protected_nets_out {}
foreach inst [$block getInsts] {
    if {[stops_cone $inst] && ![recovery_unit [$inst getName]]} {
        lappend protected_sinks $inst
        lappend protected_sources $inst
    }
}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [recovery_unit [$port getName]]} {
        continue
    }
    if {[$port getIoType] eq "OUTPUT"} {
        lappend protected_nets_out $net
    } else {
        lappend protected_nets_in $net
    }
}

array set marked {}

# Back from the inputs of other units' registers, macros and output ports
set queue {}
set unit_count 0
foreach inst $protected_sinks {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [data_pin $iterm] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
lappend queue {*}$protected_nets_out
array set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen($net)] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set marked($inst) 1
        if {[stops_cone $inst]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [data_pin $input] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
}

# Forward from the outputs of other units' registers, macros and input ports
set queue {}
foreach inst $protected_sources {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [data_pin $iterm] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
lappend queue {*}$protected_nets_in
array unset seen
array set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen($net)] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![data_pin $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        set marked($inst) 1
        if {[stops_cone $inst]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# The clock tree, clock gates, spares and ties keep their flavours too.
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The scan enable tree, buffers and inverters from scan_en to the test
# enables, switches only at the 10 ns shift clock and is timed only in the
# shift mode, which the shift check below judges, so it goes to RVT whole.
set enable_tree {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] &&
            [lsearch -exact $enable_tree $inst] < 0} {
            lappend enable_tree $inst
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}

set candidates {}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} {
        continue
    }
    if {[info exists marked($inst)] || [string match spare_* [$inst getName]] || [string match ICG* $master] ||
        [string match TIE* $master] || [$inst isDoNotTouch] || [on_clock $inst]} {
        incr kept
        continue
    }
    lappend candidates $inst
}
puts "recovery candidates: [llength $candidates] LVT and SLVT cells, $kept others kept"

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# Every path through a swapped cell or its drivers keeps the margin, or the
# slack it had if that was less. Cells with the most slack go first, SLVT to
# LVT and then LVT to RVT.
proc inst_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![data_pin $iterm] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc drivers_of {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
    }
    return $drivers
}

proc path_slack {inst} {
    set worst [inst_slack $inst]
    foreach driver [drivers_of $inst] {
        set worst [expr {min($worst, [inst_slack $driver])}]
    }
    return $worst
}

set tree_swaps 0
foreach inst $enable_tree {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem]} {
        replace_cell [$inst getName] ${stem}R
        incr tree_swaps
    }
}
puts "recovery: scan enable tree of [llength $enable_tree] cells, $tree_swaps taken to RVT"

set start_slack [sta::worst_slack -max -corner ss]
set floor [expr {min($recover_margin, $start_slack)}]
set original [dict create]
set swaps [dict create SL 0 L 0]
foreach {from to} {SL L L R} {
    set order {}
    foreach inst $candidates {
        if {[regexp "_ASAP7_75t_${from}\$" [[$inst getMaster] getName]]} {
            lappend order [list $inst [path_slack $inst]]
        }
    }
    foreach entry [lsort -real -decreasing -index 1 $order] {
        lassign $entry inst before
        if {$before < $recover_margin} {
            continue
        }
        set master [[$inst getMaster] getName]
        set twin [regsub "_${from}\$" $master "_${to}"]
        set name [$inst getName]
        replace_cell $name $twin
        if {[path_slack $inst] < $recover_margin} {
            replace_cell $name $master
        } else {
            dict incr swaps $from
            if {![dict exists $original $name]} {
                dict set original $name $master
            }
        }
    }
}
# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# A swap also loads its drivers' other fanout, so a path that no single
# check saw may end below the floor. Its swapped cells go back, worst path
# first.
set reverted 0
while {[sta::worst_slack -max -corner ss] < $floor} {
    set path_end [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack -group_path_count 1] 0]
    set found 0
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        if {[dict exists $original $name]} {
            replace_cell $name [dict get $original $name]
            dict unset original $name
            incr reverted
            set found 1
        }
    }
    if {!$found} {
        error "setup at SS is [sta::worst_slack -max -corner ss] ps on a path without swaps"
    }
}
set kinds [dict create]
dict for {name master} $original {
    set now [[[$block findInst $name] getMaster] getName]
    dict incr kinds "[regsub {.*_ASAP7_75t_} $master {}] to [regsub {.*_ASAP7_75t_} $now {}]"
}
puts [format "recovery: %d cells swapped (%s), %d put back, setup at SS %.1f ps from %.1f ps" \
    [dict size $original] [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "] $reverted \
    [sta::worst_slack -max -corner ss] $start_slack]
check_placement -verbose
check_macros
check_supplies 0
report_stage_timing eco _recovered

# The end checks take the flow's view again, with scan_en free, in which
# the spare flops' gates pass the clock.
set ::flow_scan_free 1
unset_case_analysis [get_ports scan_en]
check_constraints eco
report_stage_timing eco _recovered_scan_free
save_stage eco
