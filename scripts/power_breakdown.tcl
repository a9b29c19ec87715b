# ==============================================================================
# power_breakdown.tcl        each cell's power in one window, by class
# ==============================================================================

source flow/config.tcl

set corner  $::env(BREAKDOWN_CORNER)
set out     $::env(BREAKDOWN_OUT)
set scope   activity_dump/bench/dut

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file [kit_lefs] {
    read_lef $file
}
define_corners $corner
foreach file [kit_liberty $corner] {
    read_liberty -corner $corner $file
}
read_verilog $::env(BREAKDOWN_NETLIST)
link_design $design
read_sdc constraints/func.sdc
read_spef -corner $corner $::env(BREAKDOWN_SPEF)
set_propagated_clock [all_clocks]
read_vcd -scope $scope $::env(BREAKDOWN_VCD)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Buffers, inverters and clock gates reached from the clock ports, each with
# the root gate of clk that it hangs under (or ungated), and the registers
# that they clock.
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq ""} {
        return other
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    if {[$master isSequential]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] eq "GCLK"} {
                return gate
            }
        }
        return register
    }
    return logic
}

set clock_class {}
set branch_of {}
foreach port {clk reg_clk} {
    set queue [list [list [[$block findBTerm $port] getNet] [expr {$port eq "clk" ? "ungated" : "reg_clk"}]]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net branch
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $clock_class $name]} {
                continue
            }
            set kind [cell_kind $inst]
            if {$kind eq "buffer"} {
                dict set clock_class $name clock_buffer
                dict set branch_of $name $branch
                lappend queue [list [[$inst findITerm Y] getNet] $branch]
            } elseif {$kind eq "gate"} {
                set below $branch
                if {[string match u_clock_root.* $name]} {
                    regexp {^u_clock_root\.u_(\w+)_gate} $name -> below
                }
                dict set clock_class $name clock_gate
                dict set branch_of $name $below
                lappend queue [list [[$inst findITerm GCLK] getNet] $below]
            } elseif {$kind eq "register" && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set branch_of $name $branch
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# A cell keeps the unit of its hierarchical name. A cell that synthesis
# named takes the unit of the first named cell that it drives, found by
# passes over the netlist from the registers backwards.
set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        dict set unit_of $name $unit
    } elseif {[string match spare_* $name]} {
        dict set unit_of $name spares
    } else {
        lappend unnamed $inst
    }
}
for {set pass 0} {$pass < 64 && [llength $unnamed]} {incr pass} {
    set left {}
    foreach inst $unnamed {
        set found ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach load [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
                              [$net getITerms]] {
                set load_name [[$load getInst] getName]
                if {[$load isInputSignal] && [dict exists $unit_of $load_name]} {
                    set found [dict get $unit_of $load_name]
                    break
                }
            }
            if {$found eq "" && [llength [$net getBTerms]]} {
                set found ports
            }
        }
        if {$found eq ""} {
            lappend left $inst
        } else {
            dict set unit_of [$inst getName] $found
        }
    }
    if {[llength $left] == [llength $unnamed]} {
        break
    }
    set unnamed $left
}
foreach inst $unnamed {
    dict set unit_of [$inst getName] none
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Every cell but fill and taps, then the registers again with the activity
# of every pin but the clock set to zero, which leaves the clock pin's share
# of their internal power.
set cells {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    set kind [cell_kind $inst]
    if {$kind eq "other"} {
        continue
    }
    lappend cells [$inst getName]
    if {$kind eq "register" && ![dict exists $clock_class [$inst getName]]} {
        lappend registers [$inst getName]
    }
}

proc power_rows {names} {
    set rows {}
    foreach name $names {
        dict set rows $name [lrange [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 0 2]
    }
    return $rows
}

set power [power_rows $cells]

set quiet {}
foreach name $registers {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lappend quiet $pin
        }
    }
}
set_power_activity -pins $quiet -activity 0.0 -duty 0.0
set clock_pins [power_rows $registers]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set handle [open $out w]
puts $handle "instance\tcell\tkind\tclass\tbranch\tunit\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
foreach name $cells {
    set inst [$block findInst $name]
    set kind [cell_kind $inst]
    set class [expr {[dict exists $clock_class $name] ? [dict get $clock_class $name] : $kind}]
    set branch [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "-"}]
    set pin_internal [expr {[dict exists $clock_pins $name] ? [lindex [dict get $clock_pins $name] 0] : 0.0}]
    puts $handle [join [list $name [[$inst getMaster] getName] $kind $class $branch [dict get $unit_of $name] \
        {*}[dict get $power $name] $pin_internal] "\t"]
}
close $handle
puts "breakdown: [llength $cells] cells, [llength $registers] registers, [llength $unnamed] without a unit"
