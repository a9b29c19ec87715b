# ==============================================================================
# power_recovery.tcl        clock and datapath power recovery steps
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock nets without tree buffers
# ------------------------------------------------------------------------------

# The tree builder buffers every clock net, including a spare cluster's own
# net from its gate to two flops and the spare clock buffer's input. Its
# buffers on nets that match come out and their loads go back on the net,
# which keeps its name. Spare cells stay.
proc unbuffer_clock_nets {patterns} {
    set block [ord::get_db_block]
    set removed 0
    set nets {}
    foreach net [$block getNets] {
        if {[in_units [$net getName] $patterns]} {
            lappend nets $net
        }
    }
    foreach net $nets {
        while 1 {
            set buffers {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
                    && ![string match spare_* [$inst getName]]} {
                    lappend buffers $inst
                }
            }
            if {![llength $buffers]} {
                break
            }
            foreach inst $buffers {
                set output [[$inst findITerm Y] getNet]
                [$inst findITerm A] disconnect
                [$inst findITerm Y] disconnect
                foreach load [$output getITerms] {
                    $load disconnect
                    $load connect $net
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
            }
        }
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Register buffers
# ------------------------------------------------------------------------------

# Clock buffers of clk, spare cells left out, from the root down, each with
# every register and SRAM clock pin below it through buffers and gates,
# spare flops left out
proc register_buffers {} {
    set buffers {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                if {[[$inst findITerm Y] getNet] eq "NULL"} {
                    continue
                }
                lappend queue [[$inst findITerm Y] getNet]
                if {![string match spare_* [$inst getName]]} {
                    set registers [registers_below [[$inst findITerm Y] getNet]]
                    if {[llength $registers]} {
                        lappend buffers [list $inst $registers]
                    }
                }
            } elseif {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $buffers
}

proc registers_below {net} {
    set registers {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* [$master getName]]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {([$master isSequential] || [$master isBlock]) && ![string match spare_* [$inst getName]]} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

proc worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta::db_to_sta_pin $iterm]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

# Each clock buffer, from the root down, takes the smallest of sizes
# (smallest first) that keeps every register and SRAM below it within span
# (ps) of the latest and of the earliest such clock pin, so that the clock's
# spread never passes the span, and the slew at its loads within slew_max
# (ps). One that no size keeps inside takes the size that leaves it least
# outside. Below a buffer of many registers the whole branch moves together,
# so its earliest and latest registers stand for the rest. A buffer's change
# moves those below it, so the sizing runs in passes.
proc size_leaves_within {sizes span slew_max passes} {
    set masters {}
    foreach size $sizes {
        set master [[ord::get_db] findMaster $size]
        if {$master eq "NULL"} {
            error "leaf size $size: no such cell"
        }
        lappend masters $master
    }
    set registers [lmap register [clock_registers] {
        expr {[string match spare_* [[$register getInst] getName]] ? [continue] : $register}}]
    set first_mean [mean_arrival $registers]
    set buffers [register_buffers]
    set homes [lmap buffer $buffers {[lindex $buffer 0] getMaster}]
    set sinks_all [lsort -unique [concat {*}[lmap buffer $buffers {lindex $buffer 1}]]]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set arrivals [lmap sink $sinks_all {clock_arrival $sink}]
        set low [expr {[tcl::mathfunc::max {*}$arrivals] - $span}]
        set high [expr {[tcl::mathfunc::min {*}$arrivals] + $span}]
        set outside 0
        foreach buffer $buffers {
            lassign $buffer inst sinks
            set output [[$inst findITerm Y] getNet]
            if {[llength $sinks] > 64} {
                set sorted [lsort -real -index 1 [lmap sink $sinks {list $sink [clock_arrival $sink]}]]
                set sinks [list [lindex $sorted 0 0] [lindex $sorted end 0]]
            }
            set best ""
            foreach master $masters {
                $inst swapMaster $master
                set arrivals [lmap sink $sinks {clock_arrival $sink}]
                set excess [expr {max(0.0, [tcl::mathfunc::max {*}$arrivals] - $high,
                                      $low - [tcl::mathfunc::min {*}$arrivals], [worst_slew $output] - $slew_max)}]
                if {$best eq "" || $excess < [lindex $best 1] - 0.1} {
                    set best [list $master $excess]
                }
                if {$excess == 0.0} {
                    break
                }
            }
            $inst swapMaster [lindex $best 0]
            if {[lindex $best 1] > 0.0} {
                incr outside
            }
        }
    }
    set resized 0
    set width_before 0
    set width_after 0
    foreach buffer $buffers home $homes {
        set master [[lindex $buffer 0] getMaster]
        incr width_before [$home getWidth]
        incr width_after [$master getWidth]
        if {$master ne $home} {
            incr resized
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set arrivals [lmap sink $sinks_all {clock_arrival $sink}]
    format "%d of %d resized, %d outside, spread %.1f ps (span %.1f ps), mean %.1f to %.1f ps, width %.1f to %.1f um" \
        $resized [llength $buffers] $outside [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
        $span $first_mean [mean_arrival $registers] \
        [expr {double($width_before) / $dbu}] [expr {double($width_after) / $dbu}]
}

# Clock buffers below which only spare cells hang take the smallest of
# sizes that keeps the slew at their loads within slew_max (ps), deepest
# first, since their arrival is not balanced.
proc size_spare_feeds {sizes slew_max} {
    set feeds {}
    set queue [list [list [[[ord::get_db_block] findBTerm clk] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master] && ![string match spare_* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                lappend queue [list $output [expr {$depth + 1}]]
                if {[only_spares $output]} {
                    lappend feeds [list $inst $depth]
                }
            } elseif {[string match ICG* $master]} {
                lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
            }
        }
    }
    set resized 0
    foreach feed [lsort -integer -decreasing -index 1 $feeds] {
        set inst [lindex $feed 0]
        set home [$inst getMaster]
        set output [[$inst findITerm Y] getNet]
        foreach size $sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            if {[worst_slew $output] <= $slew_max} {
                break
            }
        }
        if {[worst_slew $output] > $slew_max} {
            $inst swapMaster $home
        } elseif {[$inst getMaster] ne $home} {
            incr resized
        }
    }
    format "%d of %d resized" $resized [llength $feeds]
}

proc only_spares {net} {
    set queue [list $net]
    set loads 0
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]]} {
                incr loads
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                return 0
            }
        }
    }
    expr {$loads > 0}
}

# ------------------------------------------------------------------------------
# Datapath cells
# ------------------------------------------------------------------------------

# Cells on a path that starts or ends outside the given units: traced back
# from the data inputs of other units' registers, macros and output ports,
# and forward from their outputs and the input ports, through logic only.
proc outside_paths {units} {
    set block [ord::get_db_block]
    set sinks {}
    set sources {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isSequential]} {
            continue
        }
        if {[in_units [$inst getName] $units]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![data_iterm $iterm]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend sinks [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                lappend sources [$iterm getNet]
            }
        }
    }
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [in_units [$port getName] $units]} {
            continue
        }
        if {[$port getIoType] eq "OUTPUT"} {
            lappend sinks $net
        } else {
            lappend sources $net
        }
    }
    set marked [trace_logic $sinks backward]
    foreach name [dict keys [trace_logic $sources forward]] {
        dict set marked $name 1
    }
    return $marked
}

# Cells on a path to or from a register or macro that stands in one of the
# boxes (um from the core's lower left)
proc strip_paths {boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set sinks {}
    set sources {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isSequential]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {double(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $dbu}]
        set y [expr {double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $dbu}]
        set inside 0
        foreach {x1 y1 x2 y2} $boxes {
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set inside 1
            }
        }
        if {!$inside} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[data_iterm $iterm]} {
                lappend [expr {[$iterm isInputSignal] ? "sinks" : "sources"}] [$iterm getNet]
            }
        }
    }
    set marked [trace_logic $sinks backward]
    foreach name [dict keys [trace_logic $sources forward]] {
        dict set marked $name 1
    }
    return $marked
}

proc in_units {name units} {
    foreach pattern $units {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc data_iterm {iterm} {
    expr {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}
          && [[$iterm getMTerm] getName] ni {CLK SE SI}}
}

# Instances met from the nets, backward through drivers or forward through
# loads, up to and including the first register or macro
proc trace_logic {nets direction} {
    set marked {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$direction eq "backward" ? ![$iterm isOutputSignal] : !([$iterm isInputSignal] && [data_iterm $iterm])} {
                continue
            }
            set inst [$iterm getInst]
            dict set marked [$inst getName] 1
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            foreach next [$inst getITerms] {
                if {$direction eq "backward" ? [$next isInputSignal] && [data_iterm $next] : [$next isOutputSignal]} {
                    if {[$next getNet] ne "NULL"} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }
    return $marked
}

# Worst setup slack on the cell's data pins and on its drivers' pins, whose
# delay its input load sets
proc recovery_slack {inst} {
    set worst 1e30
    set cells [list $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lappend cells [$other getInst]
                }
            }
        }
    }
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {![data_iterm $iterm]} {
                continue
            }
            set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Lower-power twins of a cell: the same function at a smaller area in the
# same flavour, or at the same area in a slower flavour, smallest first and
# RVT before LVT before SLVT. Cells that the flow does not use stay out,
# except the scan flops, which it puts in by swapping alone.
set scan_cells [lmap {plain scan} $scan_map {set scan}]

proc recovery_twins {master flavors} {
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> stem flavor]} {
        return {}
    }
    set cell [lindex [get_lib_cells */$master] 0]
    set area [get_property $cell area]
    set rank [lsearch -exact $flavors $flavor]
    set twins {}
    foreach twin [sta::find_equiv_cells $cell] {
        set name [get_name $twin]
        if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> twin_stem twin_flavor]
            || ([in_units $name $::dont_use] && $twin_stem ni $::scan_cells)} {
            continue
        }
        set twin_area [get_property $twin area]
        set twin_rank [lsearch -exact $flavors $twin_flavor]
        if {$twin_rank < 0 || $name eq $master} {
            continue
        }
        if {($twin_area < $area - 1e-6 && $twin_rank <= $rank) || (abs($twin_area - $area) < 1e-6 && $twin_rank < $rank)} {
            lappend twins [list $name $twin_area $twin_rank]
        }
    }
    lmap twin [lsort -real -index 1 [lsort -integer -index 2 $twins]] {lindex $twin 0}
}

# Cells of the units whose every path keeps margin (ps) of setup slack take
# their lowest-power twin that keeps it, most slack first. Cells on a path
# of the control strip, whose slack sets the spares' reach, clock cells,
# clock gates, spares, ties and held cells stay. A swap also loads its drivers'
# other fanout, so swaps on the worst path go back until setup is at least
# the lower of the margin and its start.
proc recover_power {units boxes margin flavors} {
    set block [ord::get_db_block]
    set scan_twins [get_lib_cells [lmap cell $::scan_cells {string cat */ $cell _ASAP7_*}]]
    unset_dont_use $scan_twins
    set outside [outside_paths $units]
    foreach name [dict keys [strip_paths $boxes]] {
        dict set outside $name 1
    }
    set order {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
            || [dict exists $outside $name] || [string match spare_* $name]
            || [regexp {^(ICG|TIE|TAP|FILL|DECAP)} [$master getName]] || [recovery_on_clock $inst]} {
            continue
        }
        set slack [recovery_slack $inst]
        if {$slack >= $margin} {
            lappend order [list $inst $slack]
        }
    }
    set start [sta::worst_slack -max]
    set original {}
    foreach entry [lsort -real -decreasing -index 1 $order] {
        set inst [lindex $entry 0]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        foreach twin [recovery_twins $master $flavors] {
            replace_cell $name $twin
            if {[recovery_slack $inst] >= $margin} {
                dict set original $name $master
                break
            }
            replace_cell $name $master
        }
    }

    set floor [expr {min($margin, $start)}]
    set reverted 0
    while {[sta::worst_slack -max] < $floor} {
        set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
        set found 0
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [dict exists $original [set name [get_full_name $cell]]]} {
                replace_cell $name [dict get $original $name]
                dict unset original $name
                incr reverted
                set found 1
            }
        }
        if {!$found} {
            break
        }
    }
    set_dont_use $scan_twins
    set kinds {}
    dict for {name master} $original {
        set now [[[$block findInst $name] getMaster] getName]
        dict incr kinds [expr {[regsub {_ASAP7.*} $master {}] eq [regsub {_ASAP7.*} $now {}] ? "flavour" : "size"}]
    }
    format "%d of %d cells with %.0f ps swapped (%s), %d put back, setup %.1f ps from %.1f ps" \
        [dict size $original] [llength $order] $margin [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "] \
        $reverted [sta::worst_slack -max] $start
}

proc recovery_on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Control strip held
# ------------------------------------------------------------------------------

# The flow's repair at global route and in the ECO step sizes by propagated
# slack, so where a capture clock comes late it slows paths of the control
# strip below the skew bound's 64 ps with ideal clocks. Their logic cells
# are held from the clock step, where they keep it, to the end of the ECO
# step. Spare cells stay as they are.
proc hold_strip {boxes held} {
    set block [ord::get_db_block]
    set count 0
    foreach name [dict keys [strip_paths $boxes]] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[string match spare_* $name] || [$master isSequential] || [$master isBlock] || [recovery_on_clock $inst]} {
            continue
        }
        $inst setDoNotTouch $held
        incr count
    }
    return $count
}
