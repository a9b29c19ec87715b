# ==============================================================================
# cts.tcl        clock tree, SRAM clock pins and repair behind it
# ==============================================================================

source flow/setup.tcl
source flow/clock_balance.tcl
source flow/power_recovery.tcl

read_db [stage_file place odb]
set_wire_values
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}


# Nets of the tree below a net, through its buffers, that drive register
# clock pins. Clock gates end the search, since their registers are gated.
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set leaf 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $current
        }
    }
    return $leaves
}

# An SRAM whose clock net also clocks registers could get a branch of its
# own from the tree builder, clocked ahead of them. Such pins come off before
# the tree and are hung on the register tree after it. An SRAM behind a gate
# that clocks nothing else keeps its pin, since the builder balances that
# gate's branch against the registers.
set sram_clocks {}
set sram_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set lib_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        if {[get_property $lib_pin is_clock] && [llength [leaf_nets $net]]} {
            dict lappend sram_clocks [list [$inst getName] [$net getName]] $iterm
            dict set sram_drivers [list [$inst getName] [$net getName]] [driver_iterm $net]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins off the tree: [llength [concat {*}[dict values $sram_clocks]]]"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Clock wires are estimated on the tree's own layer, whose resistance is well
# under the platform's figure for clock wires.
set_wire_rc -clock -layer $clock_layer

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buf -max_skew $clock_max_skew

# Where the settings name them, nets that need no tree of their own (the
# spare clusters' clock nets) lose the buffers that the builder put on them.
if {[info exists clock_unbuffered_nets]} {
    puts "clock nets unbuffered: [unbuffer_clock_nets $clock_unbuffered_nets] buffers removed"
}

# ------------------------------------------------------------------------------
# SRAMs onto the tree
# ------------------------------------------------------------------------------

# An SRAM clock pin loads as much as 50 register clock pins. Each SRAM gets a
# leaf buffer of its own beside its pins, fed from the net above the leaf
# buffer nearest to them, so it arrives with the registers. The branch is
# found from its driver, since the tree builder may rename a net that it
# buffers.
set dbu [$block getDbUnitsPerMicron]
dict for {key iterms} $sram_clocks {
    lassign $key inst_name net_name
    lassign [pin_center [lindex $iterms 0]] pin_x pin_y
    set best ""
    foreach leaf [leaf_nets [[dict get $sram_drivers $key] getNet]] {
        set driver [driver_iterm $leaf]
        lassign [pin_center $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    # A gate whose branch the builder left without buffers feeds the SRAM
    # from its own output.
    set input [[$best getInst] findITerm A]
    if {$input eq "NULL"} {
        set feed [$best getNet]
    } else {
        set feed [$input getNet]
    }
    set pins {}
    foreach iterm $iterms {
        $iterm connect $feed
        lappend pins [get_pins $inst_name/[[$iterm getMTerm] getName]]
    }
    set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock]
    puts "$inst_name: [llength $iterms] clock pins behind [get_full_name $buffer] from [$feed getName]"
}

detailed_placement

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# The tree builder clocks a gate at its own leaf level, as if the gate's
# branch took little time, so the registers of a gate with a deep branch
# arrive late. A gate whose registers arrive gate_lead_min (ps) or more after
# the clock's mean at the slow corner is clocked from the net higher up its
# own path whose arrival best takes that back, never past another gate, and
# gets a clock buffer in front where that goes too far. A gate whose
# registers arrive as much before the mean gets the buffer alone. Gates fed
# from the root and spare gates stay as built.
# A change put back: the gate's clock pin onto its net again, and any
# buffer in front of it removed
proc undo_gate_change {gate net buffer} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    if {$buffer ne ""} {
        set buffer_net [[$buffer findITerm Y] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
    }
    $clock_pin connect $net
}

# The clock's mean arrival, and the largest offset of a gated branch's mean
# from it
proc clock_state {registers gates} {
    set arrivals [lmap iterm $registers {clock_arrival $iterm}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set worst 0.0
    foreach gate $gates {
        set worst [expr {max($worst, abs([branch_excess $gate $mean]))}]
    }
    list $mean $worst
}

proc gate_change {gate net buffered} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    if {!$buffered} {
        return ""
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [pin_center [driver_iterm $net]] x y
    set buffer [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name gate_lead_buffer -net_name gate_lead]
    [ord::get_db_block] findInst [get_full_name $buffer]
}

if {[info exists gate_lead_min]} {
    estimate_parasitics -placement

    # Registers and gates of clk, spare gates left out
    set registers {}
    set gates {}
    set queue [list [[$block findBTerm clk] getNet]]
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
                if {![string match spare_* [$inst getName]] && [llength [gated_registers [[$inst findITerm GCLK] getNet]]]} {
                    lappend gates $inst
                }
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
    }
    lassign [clock_state $registers $gates] clock_mean penalty
    set first_mean $clock_mean
    set first_penalty $penalty

    # Each gate off the mean tries its foreseen best choices: its own net or
    # one higher up its path, with or without a buffer beside that net's driver,
    # so that the long wire hangs on the buffer. A change loads the
    # nets above it and moves other gates, so a choice is kept only if the
    # largest offset of any gate does not grow, and the gates are judged again
    # in each of gate_lead_rounds rounds.
    # Gate sizes first, which load nothing above a gate, where a gate is
    # gate_lead_min off (a larger gate loads scan_en more)
    set resized_gates 0
    foreach gate $gates {
        set excess [branch_excess $gate $clock_mean]
        if {abs($excess) < $gate_lead_min} {
            continue
        }
        set home [$gate getMaster]
        set best [list $home [expr {abs($excess)}]]
        foreach size $gate_sizes {
            set master [[ord::get_db] findMaster $size]
            if {$master eq "NULL"} {
                error "gate size $size: no such cell"
            }
            $gate swapMaster $master
            lassign [clock_state $registers $gates] mean measured
            set own [expr {abs([branch_excess $gate $mean])}]
            if {$own < [lindex $best 1] - 1.0 && $measured <= $penalty + 0.5} {
                set best [list $master $own]
            }
        }
        $gate swapMaster [lindex $best 0]
        if {[lindex $best 0] ne $home} {
            incr resized_gates
            lassign [clock_state $registers $gates] clock_mean penalty
        }
    }

    set changes {}
    for {set round 0} {$round < $gate_lead_rounds} {incr round} {
        set candidates {}
        foreach gate $gates {
            set excess [branch_excess $gate $clock_mean]
            set driver [driver_iterm [[$gate findITerm CLK] getNet]]
            if {abs($excess) > $gate_lead_min && [is_tree_buffer $driver]
                && [is_tree_buffer [driver_iterm [[[$driver getInst] findITerm A] getNet]]]} {
                lappend candidates [list $gate $excess]
            }
        }
        set changed 0
        foreach candidate [lsort -real -decreasing -index 1 [lmap c $candidates {lset c 1 [expr {abs([lindex $c 1])}]}]] {
            set gate [lindex $candidate 0]
            set clock_pin [$gate findITerm CLK]
            set home [$clock_pin getNet]
            set excess [branch_excess $gate $clock_mean]
            set driver [driver_iterm $home]
            set choices [list [list $home 1 [expr {abs($excess + $gate_lead_buffer)}]]]
            set start [clock_arrival $driver]
            while {$excess > 0} {
                set net [[[$driver getInst] findITerm A] getNet]
                set driver [driver_iterm $net]
                if {![is_tree_buffer $driver]} {
                    break
                }
                set residual [expr {$excess - ($start - [clock_arrival $driver])}]
                lappend choices [list $net 0 [expr {abs($residual)}]] [list $net 1 [expr {abs($residual + $gate_lead_buffer)}]]
            }
            set best ""
            set best_own [expr {abs($excess) - $gate_lead_min / 2}]
            foreach choice [lrange [lsort -real -index 2 $choices] 0 [expr {$gate_lead_tries - 1}]] {
                lassign $choice net buffered
                set buffer [gate_change $gate $net $buffered]
                estimate_parasitics -placement
                lassign [clock_state $registers $gates] mean measured
                set own [expr {abs([branch_excess $gate $mean])}]
                undo_gate_change $gate $home $buffer
                if {$own < $best_own && $measured <= $penalty + 0.5} {
                    set best [list $net $buffered]
                    set best_own $own
                }
            }
            if {$best eq ""} {
                estimate_parasitics -placement
                continue
            }
            gate_change $gate {*}$best
            estimate_parasitics -placement
            lassign [clock_state $registers $gates] clock_mean penalty
            lappend changes [list $gate $excess {*}$best [branch_excess $gate $clock_mean]]
            incr changed
        }
        if {!$changed} {
            break
        }
    }
    # Then the size of the buffer that a branch starts with, for gates still
    # leaf_size_min off. A root gate keeps its branch's first buffer, which
    # sets the port budgets' mean.
    foreach gate $gates {
        set excess [branch_excess $gate $clock_mean]
        set driver [driver_iterm [[$gate findITerm CLK] getNet]]
        set loads [lsearch -all -inline -not [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] {}]
        if {abs($excess) < $leaf_size_min || ![is_tree_buffer $driver]
            || ![is_tree_buffer [driver_iterm [[[$driver getInst] findITerm A] getNet]]]
            || [llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
            continue
        }
        set inst [lindex $loads 0]
        set home [$inst getMaster]
        set best [list $home [expr {abs($excess)}]]
        foreach size $leaf_sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            lassign [clock_state $registers $gates] mean measured
            set own [expr {abs([branch_excess $gate $mean])}]
            if {$own < [lindex $best 1] - 1.0 && $measured <= $penalty + 0.5} {
                set best [list [$inst getMaster] $own]
            }
        }
        $inst swapMaster [lindex $best 0]
        if {[lindex $best 0] ne $home} {
            incr resized_gates
            lassign [clock_state $registers $gates] clock_mean penalty
        }
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [clock_state $registers $gates] clock_mean penalty

    puts [format "gated branches: %d cells of %d gates resized, %d changed, mean %.1f to %.1f ps, largest offset %.1f to %.1f ps" \
        $resized_gates [llength $gates] [llength $changes] $first_mean $clock_mean $first_penalty $penalty]
    foreach change $changes {
        lassign $change gate excess net buffered measured
        puts [format "gated branch %s: %+.1f ps, from %s%s, %+.1f ps" [$gate getName] $excess [$net getName] \
            [expr {$buffered ? " with a buffer" : ""}] $measured]
    }
}

# Each leaf buffer whose registers still arrive leaf_size_min (ps) or more
# off the clock's mean takes the size that brings them nearest to it. A size
# moves a leaf by a few picoseconds, where a gate's change moves it by a
# buffer's delay. With a leaf span in the settings, every clock buffer
# takes the smallest size that keeps the registers' spread within it instead.
if {[info exists leaf_span]} {
    set resized [size_leaves_within $leaf_rule_sizes $leaf_span $clock_slew_max $leaf_passes]
    puts "spare feeds: [size_spare_feeds $spare_feed_sizes $clock_slew_max]"
    detailed_placement
    estimate_parasitics -placement
    puts "leaf buffers: $resized"
} elseif {[info exists leaf_sizes]} {
    set resized [size_leaves $leaf_sizes $leaf_size_min]
    detailed_placement
    estimate_parasitics -placement
    puts "leaf buffers: $resized"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival from here on, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists recovery_units]} {
    puts "recovery: [recover_power $recovery_units $spare_control_boxes $recovery_margin $recovery_flavors]"
    repair_design
    puts "control strip: [hold_strip $spare_control_boxes 1] cells held"
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies 0
check_constraints cts

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_tree cts
report_stage_timing cts
save_stage cts
