# ==============================================================================
# route.tcl        ECO nets routed below M6 around held wires
# ==============================================================================

source flow/setup.tcl
source metal/settings.tcl

read_db [stage_file patch odb]
set_wire_values
set block [ord::get_db_block]

set channel [open [stage_file patch changed]]
set changed [split [string trim [read $channel]] \n]
close $channel
set routed [dict create {*}[concat {*}[lmap name $changed { list $name 1 }]]]

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

# The router rips up and moves neighbouring wires, whatever their type. Every
# other net's wire is turned into special wiring, which the routers take as
# fixed shapes, so only the ECO nets can change. This database is scratch:
# only the ECO nets' wires leave it.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal held: $held nets, $shapes shapes"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal [join $eco_route_layers -]
global_route -congestion_report_file $flow_dir/route/congestion.rpt
set violations $flow_dir/route/violations.rpt
detailed_route -output_drc $violations -droute_end_iter $route_iterations -verbose 1
report_route_violations route $violations

write_def [stage_file route def]
