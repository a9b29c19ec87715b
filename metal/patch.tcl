# ==============================================================================
# patch.tcl        FILL_ERROR and spare gate enables on release 2.1
# ==============================================================================

source flow/setup.tcl
source metal/settings.tcl

read_db $::env(METAL_BASE_ODB)
set block [ord::get_db_block]

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Spare cells and their tie nets are held with dont_touch, which also bars
# their pins' edits: it is lifted for each edit and set again.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        puts "metal net: $name created"
    }
    return $net
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]

foreach {cell pin net_name} $eco_connections {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {![string match spare_c* $cell] && [$iterm getNet] eq "NULL"} {
        error "$cell/$pin of the released logic is unconnected"
    }
    reconnect $iterm [find_net $net_name]
}

set gates 0
foreach inst [$block getInsts] {
    if {![string match $eco_gate_pattern [$inst getName]]} {
        continue
    }
    regsub {_gate$} [$inst getName] {} cluster
    set high [[[$block findInst ${cluster}_tiehi] findITerm [lindex $tie_high 1]] getNet]
    set enable [$inst findITerm $eco_gate_enable]
    set low [[[$block findInst ${cluster}_tielo] findITerm [lindex $tie_low 1]] getNet]
    if {[$enable getNet] ne $low} {
        error "$cluster: the gate's enable is not on the cluster's TIELO"
    }
    reconnect $enable $high
    incr gates
}
puts "metal gates: $gates enables moved to TIEHI"

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# A net whose pins changed loses its whole wire, so it must not reach the
# held layers.
set changed {}
set reaching {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
        continue
    }
    lappend changed $name
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set layers [lmap layer [list [[$shape getTechVia] getTopLayer]] { $layer getName }]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {[llength [lsearch -all -inline -exact $eco_held_layers [lindex $layers 0]]]} {
            lappend reaching $name
            break
        }
    }
}
if {[llength $reaching]} {
    error "changed nets with wires on [join $eco_held_layers ,]: [join $reaching { }]"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "the cell count changed"
}

foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set channel [open [stage_file patch changed] w]
puts $channel [join [lsort $changed] \n]
close $channel
puts "metal nets: [llength $changed] changed, none on [join $eco_held_layers ,]"

save_stage patch
