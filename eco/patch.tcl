# ==============================================================================
# patch.tcl        patched netlist into the released routed layout
# ==============================================================================

source flow/setup.tcl
source tools/eco_update.tcl

read_db $::env(ECO_BASE_ODB)
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc cell_table {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The fillers leave, so that the new cells find room. Fill is laid again at
# the end, as in the released flow.
remove_fillers
set released [cell_table]
set released_pins [net_pins]
global_route -start_incremental
set changed [take_netlist $::env(ECO_NETLIST)]

set added {}
set removed {}
set resized {}
set current [cell_table]
dict for {name cell} $current {
    if {![dict exists $released $name]} {
        lappend added $name
    } elseif {[lindex [dict get $released $name] 0] ne [lindex $cell 0]} {
        lappend resized $name
    }
}
dict for {name cell} $released {
    if {![dict exists $current $name]} {
        lappend removed $name
    }
}
set new [dict create {*}[concat {*}[lmap name $added {list $name 1}]]]
puts "eco netlist: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, $changed nets with other pins"

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# A new clock gate hangs on the leaf net of the released gate of the same
# register group, so that its flops see the same insertion delay.
proc sibling_gate {name} {
    regsub -all {[0-9]+} $name # group
    foreach inst [[ord::get_db_block] getInsts] {
        set other [$inst getName]
        regsub -all {[0-9]+} $other # other_group
        if {$other ne $name && $other_group eq $group && [string match ICG* [[$inst getMaster] getName]] &&
            ![dict exists $::new $other]} {
            return $inst
        }
    }
    return ""
}

foreach name $added {
    set inst [$block findInst $name]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sibling [sibling_gate $name]
    if {$sibling eq ""} {
        error "new clock gate $name has no released gate of its group"
    }
    set clock_pin [$inst findITerm CLK]
    set from [$clock_pin getNet]
    set leaf [[$sibling findITerm CLK] getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf
    if {![llength [$from getITerms]] && ![llength [$from getBTerms]]} {
        odb::dbNet_destroy $from
    }
    puts "eco clock: $name on [$leaf getName], beside [$sibling getName]"

    # The released gate drives its flops through one clock buffer that the
    # tree builder put there, and the new gate gets the same, in the middle
    # of its flops.
    set sibling_buffer ""
    foreach iterm [[[$sibling findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set sibling_buffer [$iterm getInst]
        }
    }
    if {$sibling_buffer eq ""} {
        error "released gate [$sibling getName] drives no clock buffer"
    }
    set gated [[$inst findITerm GCLK] getNet]
    set buffer [odb::dbInst_create $block [$sibling_buffer getMaster] clkbuf_eco_[$gated getName]]
    set buffered [odb::dbNet_create $block clknet_eco_[$gated getName]]
    $buffered setSigType CLOCK
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $buffer setPlacementStatus PLACED
    lappend added [$buffer getName]
    dict set new [$buffer getName] 1
    puts "eco clock: [$buffer getName] ([[$buffer getMaster] getName]) drives $sinks sinks of $name"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every released cell is fixed while the new ones are legalized, and placed
# again afterwards.
set fixed {}
foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set placed [cell_table]
dict for {name cell} $released {
    if {[dict exists $placed $name] && [lrange [dict get $placed $name] 1 2] ne [lrange $cell 1 2]} {
        incr moved
    }
}
puts "eco placement: $moved released cells moved"

# ------------------------------------------------------------------------------
# Scan enables
# ------------------------------------------------------------------------------

# The netlist update hangs a new scan flop's enable on any net of the
# scan_en tree. It takes the enable net of the nearest released scan flop
# instead, whose branch meets hold at that place.
set released_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $new [$inst getName]]} {
        lappend released_flops [list $inst {*}[$inst getLocation]]
    }
}
foreach name $added {
    set inst [$block findInst $name]
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach entry $released_flops {
        lassign $entry other other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [[$best findITerm SE] getNet]
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted 0
dict for {name terms} [net_pins] {
    if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq $terms} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco nets rerouted: $rerouted"
global_route -end_incremental
global_connect
check_supplies 0
save_stage groute

set channel [open [stage_file groute cells.txt] w]
foreach kind {added removed resized} {
    foreach name [set $kind] {
        puts $channel "$kind $name"
    }
}
close $channel
