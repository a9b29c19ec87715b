# ==============================================================================
# netlist.tcl        patched netlist with the released scan chains
# ==============================================================================

source flow/setup.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $design

set block [ord::get_db_block]
source flow/scan_swap.tcl
source $::env(ECO_CHAINS)

# ------------------------------------------------------------------------------
# New scan flops
# ------------------------------------------------------------------------------

# Scan flops that no released chain holds are new. They join the chain that
# holds most flops of their register, after its last one, in bit order.
set chained {}
foreach {index flops} $base_chains {
    foreach name $flops {
        if {[$block findInst $name] eq "NULL"} {
            error "released scan flop $name is not in the patched netlist"
        }
        dict set chained $name $index
    }
}
set new_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        lappend new_flops [$inst getName]
    }
}

proc register_of {name} {
    regsub {\\\[[0-9]+\\\].*$} $name {} register
    return $register
}

proc bit_of {name} {
    regexp {\\\[([0-9]+)\\\]} $name -> bit
    return $bit
}

set groups {}
foreach name $new_flops {
    dict lappend groups [register_of $name] $name
}
set chains [dict create {*}$base_chains]
dict for {register names} $groups {
    set names [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $names]
    set best ""
    set best_count 0
    dict for {index flops} $chains {
        set count 0
        set last -1
        for {set position 0} {$position < [llength $flops]} {incr position} {
            if {[register_of [lindex $flops $position]] eq $register} {
                incr count
                set last $position
            }
        }
        if {$count > $best_count} {
            lassign [list $index $count $last] best best_count best_last
        }
    }
    if {$best eq ""} {
        error "no released chain holds a flop of $register"
    }
    dict set chains $best [linsert [dict get $chains $best] [expr {$best_last + 1}] {*}$names]
    puts "new scan flops: [llength $names] of $register join chain $best after position $best_last"
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# The chains are wired stage to stage as released. The layout's shift path
# buffers stay in the layout, where the netlist update keeps them.
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A net that the stitch left without loads goes, with the tie cells and
# buffers that drove only it.
proc sweep_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {[info exists driver] && [regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep_dead $input
    }
}

set lengths {}
dict for {index flops} $chains {
    set port [$block findBTerm scan_in\[$index\]]
    set from [$port getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block scan_in\[$index\]]
        $port connect $from
    }
    foreach name $flops {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $from
        set from [output_net [$inst findITerm QN] ${name}_scan]
    }
    set output [$block findBTerm scan_out\[$index\]]
    set tied [$output getNet]
    $output disconnect
    $output connect $from
    if {$tied ne "NULL"} {
        sweep_dead $tied
    }
    lappend lengths [llength $flops]
}
puts "scan chains: [dict size $chains], lengths $lengths"

write_verilog $::env(ECO_NETLIST)
