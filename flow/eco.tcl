# ==============================================================================
# eco.tcl        timing repair on the routed design, rerouted
# ==============================================================================

source flow/setup.tcl
source flow/clock_balance.tcl
source flow/power_recovery.tcl

read_db [stage_file route odb]
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_parasitics [stage_file route spef]

set block [ord::get_db_block]

# Each net's pins, with their cells' masters and places, so that the nets
# that the repair touches can be found afterwards.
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

set before [net_pins]
global_route -start_incremental

# Leaf buffers off the clock's mean after extraction take another size, where
# the settings ask for it, because the estimates that placed the tree miss
# the long clock wires by 10 ps and more. With a leaf span, the smallest
# size that keeps the registers' spread within it.
if {[info exists leaf_span]} {
    puts "eco clock leaves: [size_leaves_within $leaf_rule_sizes $leaf_span $clock_slew_max $leaf_passes]"
    puts "eco spare feeds: [size_spare_feeds $spare_feed_sizes $clock_slew_max]"
} elseif {[info exists leaf_trim_min]} {
    puts "eco clock leaves: [size_leaves $leaf_sizes $leaf_trim_min]"
}

repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists recovery_units]} {
    puts "eco recovery: [recover_power $recovery_units $spare_control_boxes $recovery_eco_margin $recovery_flavors]"
    repair_design
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The router keeps a net's wire as it stands, so every net whose pins changed
# or moved loses its wire and is routed again.
set touched 0
dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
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

# The control strip's cells, held since the clock step, are free again.
if {[info exists recovery_units]} {
    puts "eco control strip: [hold_strip $spare_control_boxes 0] cells freed"
}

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
