# ==============================================================================
# chains.tcl        scan chain order of the released layout
# ==============================================================================

source flow/setup.tcl

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# The scan inputs that a net reaches, through the buffers, delay cells and
# inverter pairs that repair put on the shift paths. An input behind an odd
# number of inverters would need one in the patched netlist too, so it stops
# the trace.
proc scan_loads {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found port [$port getName] $inverted
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDF[HL]x} $kind] && $pin eq "SI"} {
                lappend found flop [$inst getName] $inverted
            } elseif {[regexp {^(BUF|HB|INV)} $kind]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet] [expr {$inverted ^ [string match INV* $kind]}]
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

set chains {}
set total 0
for {set index 0} {[set port [$block findBTerm scan_in\[$index\]]] ne "NULL"} {incr index} {
    set flops {}
    set net [$port getNet]
    while 1 {
        set loads [scan_loads $net]
        lassign $loads kind name inverted
        if {[llength $loads] != 3 || $inverted} {
            error "scan_in\[$index\]: after [lindex $flops end] ([llength $flops] flops) the chain reaches '$loads', not one load"
        }
        if {$kind eq "port"} {
            break
        }
        lappend flops $name
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
    if {$name ne "scan_out\[$index\]"} {
        error "scan_in\[$index\] ends at $name"
    }
    lappend chains $index $flops
    incr total [llength $flops]
}

set channel [open $::env(ECO_CHAINS) w]
puts $channel "# scan chains of [file tail $::env(ECO_BASE_ODB)], written by eco/chains.tcl"
puts $channel "set base_chains {"
foreach {index flops} $chains {
    puts $channel "    $index {$flops}"
}
puts $channel "}"
close $channel
puts "chains: [expr {[llength $chains] / 2}], $total flops, lengths [lmap {index flops} $chains {llength $flops}]"
