# ==============================================================================
# cts.tcl        clock tree, SRAM clock pins and repair behind it
# ==============================================================================

source flow/setup.tcl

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

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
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
