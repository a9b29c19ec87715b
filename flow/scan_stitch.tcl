# ==============================================================================
# scan_stitch.tcl        scan chains by clock domain and location
# ==============================================================================

set block [ord::get_db_block]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

# The clock port behind a register, through clock gates, buffers and inverters.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set kind [[$driver getMaster] getName]
        if {[string match ICG* $kind]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $kind]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------

array set domain_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port $inst]
    if {![dict exists $scan_chains $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    lappend domain_flops($clock) $inst
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each domain is cut into vertical strips of equal count, one chain a strip.
# A chain runs north up the west half of its strip and back south down the
# east half, so that both ends lie near the scan pins on the south edge.
# Falling-edge flops go last, so that no chain needs a lockup latch.
set chains {}
foreach {clock count} $scan_chains {
    if {![info exists domain_flops($clock)]} {
        error "no scan flops on $clock"
    }
    set placed {}
    foreach inst $domain_flops($clock) {
        lappend placed [list $inst {*}[center $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $placed $first $last]
        set half [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set rising {}
        set falling {}
        foreach entry [concat $north $south] {
            set inst [lindex $entry 0]
            if {[string match SDFL* [[$inst getMaster] getName]]} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        lappend chains [concat $rising $falling]
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# SDFH has QN only, so each stage inverts the shifted data.
set index 0
set lengths {}
foreach chain $chains {
    set from [port_net scan_in\[$index\]]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $from
        set from [net_of [$inst findITerm QN] [$inst getName]_scan]
    }

    set output [$block findBTerm scan_out\[$index\]]
    set tied [$output getNet]
    $output disconnect
    $output connect $from
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set ties {}
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        }
        if {!$loads} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
    }
    lappend lengths [llength $chain]
    incr index
}

puts "scan chains: [llength $chains], lengths $lengths"
set start 0
foreach {clock count} $scan_chains {
    set domain_lengths [lrange $lengths $start [expr {$start + $count - 1}]]
    set spread [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
    if {$spread > $scan_balance} {
        error "scan chains on $clock differ by $spread flops"
    }
    incr start $count
}
