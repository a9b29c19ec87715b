# ==============================================================================
# repair.tcl        timing repair of the patch's own cells, rerouted
# ==============================================================================

source flow/setup.tcl

read_db [stage_file route odb]
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_parasitics [stage_file route spef]

set block [ord::get_db_block]

# The cells that the patch brought, as its stage listed them
set new {}
set channel [open [stage_file groute cells.txt]]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "added"} {
        dict set new [lindex $line 1] 1
    }
}
close $channel

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Released cells are neither sized nor moved, and only nets that reach a
# new cell take buffers. Hold repair otherwise pads released shift paths
# that meet hold by less than its margin. The legalizer places new buffers
# around fixed neighbours.
set released {}
foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend released $inst
    }
}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
        continue
    }
    set reaches 0
    foreach iterm [$net getITerms] {
        if {[dict exists $new [[$iterm getInst] getName]]} {
            set reaches 1
            break
        }
    }
    if {!$reaches} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

set before [net_pins]
set names_before [dict create {*}[concat {*}[lmap inst [$block getInsts] {list [$inst getName] 1}]]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

foreach inst $released {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $held {
    $net setDoNotTouch 0
}

# Cells that repair added take the patch's prefix, so that each added cell
# reads as the ECO's in the layout.
set repaired 0
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        $inst rename eco_[$inst getName]
        incr repaired
    }
}
puts "eco repair: $repaired cells added"

set touched 0
dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
        continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
global_route -end_incremental
puts "eco nets rerouted: $touched"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set violations $flow_dir/eco/violations.rpt
detailed_route -output_drc $violations -droute_end_iter $route_iterations -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

global_connect
check_antennas -report_file $flow_dir/eco/antennas.txt
check_placement -verbose
check_macros
check_supplies 0
report_route_violations eco $violations
save_stage eco

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef [stage_file eco spef]
read_parasitics [stage_file eco spef]
check_constraints eco
report_clock_tree eco
report_stage_timing eco
