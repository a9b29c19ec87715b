# ==============================================================================
# clock_root.tcl        root clock gates and enable flops at the clock port
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Gates and enable flops
# ------------------------------------------------------------------------------

# Each root gate's enable is traced back through buffers and inverters to the
# flop that computes it one cycle ahead.
set root_cells {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $root_gates [$inst getName]]} {
        continue
    }
    lappend root_cells $inst
    set driver [driver_of [[$inst findITerm ENA] getNet]]
    while {$driver ne "" && ![[$driver getMaster] isSequential]} {
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            error "the enable of [$inst getName] comes from [$driver getName], not from a flop"
        }
        lappend root_cells $driver
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq ""} {
        error "the enable of [$inst getName] has no flop"
    }
    lappend root_cells $driver
}
if {![llength $root_cells]} {
    error "no root clock gate matches $root_gates"
}

# ------------------------------------------------------------------------------
# Region
# ------------------------------------------------------------------------------

# The region stands on the core's south edge, centred on the clock port.
set port [$block findBTerm $clock_port]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
lassign $root_region width height
set half_width [expr {round($width * $dbu / 2)}]
set region [odb::dbRegion_create $block clock_root]
odb::dbBox_create $region [expr {$port_x - $half_width}] [$core yMin] \
    [expr {$port_x + $half_width}] [expr {[$core yMin] + round($height * $dbu)}]
foreach inst $root_cells {
    $region addInst $inst
}
puts "clock root: [llength $root_cells] gates, enable flops and buffers beside $clock_port"
