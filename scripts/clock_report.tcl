# ==============================================================================
# clock_report.tcl        clock arrivals, gate leads and register skew
# ==============================================================================

source flow/config.tcl

set out_dir $::env(CHECK_OUT)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file [kit_lefs] {
    read_lef $file
}
foreach file [kit_liberty $::env(CHECK_CORNER)] {
    read_liberty $file
}
read_def $::env(CHECK_DEF)

# Port budgets count from the mean arrival at the registers, as they do
# once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Without parasitics the wires are estimated from placement, which is only
# for trying the script on a layout that is not yet routed.
source $platform_dir/setRC.tcl
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin $name"
    }
    return $pin
}

proc arrival {iterm} {
    set pin [timing_pin $iterm]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {([$master isSequential] || [$master isBlock]) && ![is_gate $inst]}
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The first register after each input and the last before each output,
# found through combinational cells. Clock ports and ports held constant in
# this mode (scan_en) have no port path.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set port_registers [dict create]
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getSigType] in {POWER GROUND} || $net eq "NULL" || $name in $clock_ports} {
        continue
    }
    if {[sta::pin_case_logic_value [sta::find_pin $name]] in {0 1}} {
        continue
    }
    set forward [expr {[$port getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set iterms {}
        if {$forward} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend iterms $iterm
                }
            }
        } elseif {[driver_of $net] ne ""} {
            lappend iterms [driver_of $net]
        }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[is_gate $inst]} {
                continue
            }
            if {[is_register $inst]} {
                dict set port_registers [$inst getName] 1
                continue
            }
            foreach next [$inst getITerms] {
                set next_net [$next getNet]
                if {$next_net eq "NULL" || [dict exists $seen [$next_net getName]]} {
                    continue
                }
                if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
                    dict set seen [$next_net getName] 1
                    lappend queue $next_net
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock network walk
# ------------------------------------------------------------------------------

proc passes_clock {master} {
    regexp {^(BUF|INV|CKINV|HB|ICG)} $master
}

# Every sink below a net, with the root gate above it. Buffers, inverters
# and gates pass the clock on, and any other input is a sink.
proc walk {net root channel clock} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[passes_clock $master]} {
            set gate $root
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                if {[string match $::root_gates $name]} {
                    set gate $name
                    lappend ::root_gate_cells($clock) $inst
                    puts $channel "gate $clock $name [join [arrival $iterm]]"
                }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    walk [$output getNet] $gate $channel $clock
                }
            }
        } else {
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
            set port [expr {[dict exists $::port_registers $name] ? "port" : "-"}]
            set ::sink_arrival($name) [arrival $iterm]
            set pin $name/[[$iterm getMTerm] getName]
            puts $channel "sink $clock $kind $root $port [join $::sink_arrival($name)] $pin"
        }
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set channel [open $out_dir/clocks.txt w]
puts $channel "parasitics [expr {$::env(CHECK_SPEF) ne "" ? "extracted" : "estimated"}]"
puts $channel "corner $::env(CHECK_CORNER)"
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set root_gate_cells($name) {}
    foreach source [get_full_name [get_property $clock sources]] {
        set port [$block findBTerm $source]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "clock $name has no port net"
        }
        puts $channel "clock $name $source [get_property $clock period]"
        walk [$port getNet] - $channel $name
    }
}

# ------------------------------------------------------------------------------
# Root gate enables
# ------------------------------------------------------------------------------

# Each root gate's enable is traced back through buffers and inverters to
# its flop, with the setup slack of the path into the gate and of the path
# into the flop.
foreach clock [array names root_gate_cells] {
    foreach inst $root_gate_cells($clock) {
        set enable [$inst findITerm ENA]
        set driver [driver_of [$enable getNet]]
        while {$driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
            set master [[[$driver getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} {
                error "the enable of [$inst getName] comes from $master, not from a flop"
            }
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq ""} {
            error "the enable of [$inst getName] has no flop"
        }
        set flop [$driver getInst]
        set flop_name [$flop getName]
        if {![info exists sink_arrival($flop_name)]} {
            error "enable flop $flop_name is not on clock $clock"
        }
        set gate_slack [get_property [timing_pin $enable] slack_max]
        set flop_slack [get_property [timing_pin [$flop findITerm D]] slack_max]
        set arrivals [join $sink_arrival($flop_name)]
        puts $channel "enable $clock [$inst getName] $flop_name $arrivals $gate_slack $flop_slack"
    }
}
close $channel

# ------------------------------------------------------------------------------
# Register skew
# ------------------------------------------------------------------------------

# Every gate enable is disconnected in this session only, so that the skew
# report pairs registers and SRAMs alone. A gate's clock pin leads its
# registers by design, and the enable paths into root gates are reported
# above.
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        set enable [$inst findITerm ENA]
        if {[$enable getNet] ne "NULL"} {
            $enable disconnect
        }
    }
}
report_clock_skew -setup > $out_dir/skew.txt
puts "clock report written"
