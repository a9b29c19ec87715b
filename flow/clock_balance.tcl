# ==============================================================================
# clock_balance.tcl        clock arrivals of gated branches and leaf buffers
# ==============================================================================

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_arrival {iterm} {
    get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc is_tree_buffer {iterm} {
    expr {$iterm ne "" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]}
}

proc gated_registers {net} {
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
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

proc branch_excess {gate clock_mean} {
    set arrivals [lmap iterm [gated_registers [[$gate findITerm GCLK] getNet]] {clock_arrival $iterm}]
    if {![llength $arrivals]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $clock_mean}
}

# Registers of clk, through buffers and gates
proc clock_registers {} {
    set registers {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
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
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

proc mean_arrival {iterms} {
    set arrivals [lmap iterm $iterms {clock_arrival $iterm}]
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# Leaf buffers of clk inside the tree, spare cells left out, each with the
# register clock pins that it drives
proc clock_leaves {} {
    set buffers {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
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
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    set leaves {}
    foreach inst $buffers {
        if {[string match *spare* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
                && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] && [is_tree_buffer [driver_iterm [[$inst findITerm A] getNet]]]} {
            lappend leaves [list $inst $sinks]
        }
    }
    return $leaves
}

# Each leaf buffer whose registers arrive min_offset (ps) or more off the
# clock's mean at the slow corner takes the size among sizes that brings them
# nearest to it. Returns the count and the largest offset before and after.
proc size_leaves {sizes min_offset} {
    set clock_mean [mean_arrival [clock_registers]]
    set leaves [clock_leaves]
    set resized 0
    set worst_before 0.0
    set worst_after 0.0
    foreach leaf $leaves {
        lassign $leaf inst sinks
        set excess [expr {abs([mean_arrival $sinks] - $clock_mean)}]
        set worst_before [expr {max($worst_before, $excess)}]
        if {$excess < $min_offset} {
            set worst_after [expr {max($worst_after, $excess)}]
            continue
        }
        set home [$inst getMaster]
        set best [list $home $excess]
        foreach size $sizes {
            set master [[ord::get_db] findMaster $size]
            if {$master eq "NULL"} {
                error "leaf size $size: no such cell"
            }
            $inst swapMaster $master
            set measured [expr {abs([mean_arrival $sinks] - $clock_mean)}]
            if {$measured < [lindex $best 1]} {
                set best [list $master $measured]
            }
        }
        $inst swapMaster [lindex $best 0]
        set worst_after [expr {max($worst_after, [lindex $best 1])}]
        if {[lindex $best 0] ne $home} {
            incr resized
        }
    }
    format "%d of %d resized, largest offset %.1f to %.1f ps about a mean of %.1f ps" $resized [llength $leaves] \
        $worst_before $worst_after $clock_mean
}
