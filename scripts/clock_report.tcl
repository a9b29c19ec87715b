# ==============================================================================
# clock_report.tcl        clock arrival at every sink and root gate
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

# The skew report also builds the timing graph, which the arrivals below
# need.
report_clock_skew -setup > $out_dir/skew.txt

# ------------------------------------------------------------------------------
# Clock network walk
# ------------------------------------------------------------------------------

proc passes_clock {master} {
    regexp {^(BUF|INV|CKINV|HB|ICG)} $master
}

proc arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin $name"
    }
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Every sink below a net, with the root gate above it. Buffers, inverters
# and gates pass the clock on; any other input is a sink.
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
                    puts $channel "gate $clock [lindex [arrival $iterm] 0] $name"
                }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    walk [$output getNet] $gate $channel $clock
                }
            }
        } else {
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
            lassign [arrival $iterm] late early
            puts $channel "sink $clock $kind $root $late $early $name/[[$iterm getMTerm] getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open $out_dir/clocks.txt w]
puts $channel "parasitics [expr {$::env(CHECK_SPEF) ne "" ? "extracted" : "estimated"}]"
set block [ord::get_db_block]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach source [get_full_name [get_property $clock sources]] {
        set port [$block findBTerm $source]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "clock $name has no port net"
        }
        puts $channel "clock $name $source"
        walk [$port getNet] - $channel $name
    }
}
close $channel
puts "clock report written"
