# ==============================================================================
# clock_branches.tcl        clock paths of named registers and gates
# ==============================================================================

source flow/config.tcl

foreach file [kit_lefs] {
    read_lef $file
}
foreach file [kit_liberty $::env(CHECK_CORNER)] {
    read_liberty $file
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc place_of {inst} {
    set box [$inst getBBox]
    format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc arrival {inst pin} {
    get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise
}

# Registers behind a net, through buffers, up to the next gate
proc registers_below {net} {
    set registers {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# ------------------------------------------------------------------------------
# Register clock paths
# ------------------------------------------------------------------------------

puts "corner $::env(CHECK_CORNER), arrivals at each cell's output (ps, late)"
foreach name $::env(BRANCH_REGISTERS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    set rows {}
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set cell [$driver getInst]
        lappend rows [format "  %-44s %-22s %-13s fanout %4d  %6.1f" [$cell getName] [[$cell getMaster] getName] \
            "([place_of $cell])" [expr {[llength [$net getITerms]] - 1}] [arrival $cell [[$driver getMTerm] getName]]]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        set net [$input getNet]
    }
    puts "register $name at ([place_of $inst]), clock pin [format %.1f [arrival $inst CLK]] ps, [llength $rows] cells from the port"
    puts [join [lreverse $rows] \n]
}

# ------------------------------------------------------------------------------
# Gates against their registers
# ------------------------------------------------------------------------------

foreach name $::env(BRANCH_GATES) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "no gate $name"
    }
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
    set xs [lmap register $registers {lindex [place_of $register] 0}]
    set ys [lmap register $registers {lindex [place_of $register] 1}]
    set arrivals [lmap register $registers {arrival $register CLK}]
    set count [llength $registers]
    puts [format "gate %s at (%s), %s, clock pin %.1f ps: %d registers, centre (%.1f %.1f), box %.1f..%.1f x %.1f..%.1f, arrivals %.1f to %.1f ps" \
        $name [place_of $gate] [[$gate getMaster] getName] [arrival $gate CLK] $count \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
