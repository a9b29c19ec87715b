# ==============================================================================
# place.tcl        global placement, scan chains and repair
# ==============================================================================

source flow/setup.tcl

read_db [stage_file floorplan odb]
set_wire_values
read_constraints

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------

source flow/clock_root.tcl

# ------------------------------------------------------------------------------
# Lane and tree guides
# ------------------------------------------------------------------------------

# Left free, the bank read bus draws the lanes into the channel between banks
# 2 and 3, and a different share of them spills past bank 3 in each run. The
# lanes, the adder tree and the score FIFO are guided east of the banks for
# the first part of global placement only, and every guide is removed before
# repair, so that new buffers and the clock tree are placed freely.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Logic that feeds the given cells, back to registers, clock gates, macros,
# ports and nets of wide fanout
proc fanin_logic {cells} {
    set logic {}
    set queue $cells
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::guide_fanout} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "" || [info exists ::guided([$driver getName])]} {
                continue
            }
            set master [$driver getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                continue
            }
            set ::guided([$driver getName]) 1
            lappend logic $driver
            lappend queue $driver
        }
    }
    return $logic
}

proc guide_region {name boxes cells} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    foreach {x1 y1 x2 y2} $boxes {
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    foreach inst $cells {
        $region addInst $inst
    }
    return $region
}

proc remove_guides {regions} {
    foreach region $regions {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
        }
        odb::dbRegion_destroy $region
    }
}

# Registers and clock gates of each lane, of the tree and of the score FIFO,
# and each lane's input registers, 16 bits of the destination and source
# words a lane
array set guided {}
array set lane_cells {}
array set lane_inputs {}
set tree_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_lane_array\.g_lane\[(\d+)\]\.} $name -> lane]} {
        lappend lane_cells($lane) $inst
    } elseif {[regexp {^u_lane_array\.lane_(dst|src)\[(\d+)\]} $name -> word bit]} {
        lappend lane_inputs([expr {$bit / 16}]) $inst
    } elseif {[string match u_lane_array.u_tree.* $name] || [string match u_score_output.* $name]} {
        lappend tree_cells $inst
    } else {
        continue
    }
    set guided([$inst getName]) 1
}
set lanes [array size lane_cells]

# Lane column east of the banks' halo, one strip a lane, lane 0 at the south.
# A layout with a band under the banks (lane_band) stands the lanes side by
# side in it instead, lane 0 at the west, each with its input registers at
# the north end, where the lane word bus comes in.
set bank_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_cell} {
        set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
    }
}
if {[info exists lane_band]} {
    lassign $lane_band west bottom width height
    set band_west [expr {[$core xMin] + round($west * $dbu)}]
    set band_bottom [expr {[$core yMin] + round($bottom * $dbu)}]
    set band_top [expr {$band_bottom + round($height * $dbu)}]
    set pitch [expr {round($width * $dbu / $lanes)}]
    set band_east [expr {$band_west + $lanes * $pitch}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set strip_west [expr {$band_west + $lane * $pitch}]
        set lane_box($lane) [list $strip_west $band_bottom [expr {$strip_west + $pitch}] $band_top]
        set input_box($lane) [list $strip_west [expr {$band_top - round($lane_input_width * $dbu)}] \
            [expr {$strip_west + $pitch}] $band_top]
    }

    # The tree and the score FIFO take the box that tree_band gives
    set tree_boxes {}
    foreach {x1 y1 x2 y2} $tree_band {
        lappend tree_boxes [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}] \
            [expr {[$core xMin] + round($x2 * $dbu)}] [expr {[$core yMin] + round($y2 * $dbu)}]
    }
} else {
    lassign $lane_column width bottom height
    set column_west [expr {$bank_east + round($macro_halo * $dbu)}]
    set column_east [expr {$column_west + round($width * $dbu)}]
    set column_bottom [expr {[$core yMin] + round($bottom * $dbu)}]
    set pitch [expr {round($height * $dbu / $lanes)}]
    set column_top [expr {$column_bottom + $lanes * $pitch}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set strip_bottom [expr {$column_bottom + $lane * $pitch}]
        set lane_box($lane) [list $column_west $strip_bottom $column_east [expr {$strip_bottom + $pitch}]]
        set input_box($lane) [list $column_west $strip_bottom [expr {$column_west + round($lane_input_width * $dbu)}] \
            [expr {$strip_bottom + $pitch}]]
    }

    # The tree and the score FIFO take the room east of the column and below it
    set tree_boxes [list $column_east [$core yMin] [$core xMax] $column_top \
        $column_west [$core yMin] $column_east $column_bottom]
}

set guides {}
set count 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set cells [concat $lane_cells($lane) [fanin_logic $lane_cells($lane)] $lane_inputs($lane)]
    lappend guides [guide_region lane$lane $lane_box($lane) $cells]
    incr count [llength $cells]
}

set cells [concat $tree_cells [fanin_logic $tree_cells]]
lappend guides [guide_region tree $tree_boxes $cells]
puts "lane guides: $lanes lanes of $count cells in all, adder tree and score FIFO of [llength $cells] cells"

# Further units held where the floorplan puts them (unit_guides), each given
# as a name, the instance patterns of its registers and boxes from the
# core's lower left (um). The registers and the logic that feeds them are
# guided as the lanes are.
if {[info exists unit_guides]} {
    foreach guide $unit_guides {
        lassign $guide name patterns boxes
        set cells {}
        foreach inst [$block getInsts] {
            if {[info exists guided([$inst getName])] || [[$inst getMaster] isBlock]} {
                continue
            }
            set plain [string map {\\ {}} [$inst getName]]
            foreach pattern $patterns {
                if {[string match $pattern $plain]} {
                    lappend cells $inst
                    set guided([$inst getName]) 1
                    break
                }
            }
        }
        set cells [concat $cells [fanin_logic $cells]]
        set region_boxes {}
        if {[lindex $boxes 0] eq "mouths"} {
            # A strip of the given depth under each bank channel's mouth,
            # below its soft blockage and as wide as the channel with its
            # halos
            set depth [expr {round([lindex $boxes 1] * $dbu)}]
            set halo [expr {round($macro_halo * $dbu)}]
            set banks {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq $bank_cell} {
                    lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [$inst getOrient]]
                }
            }
            set banks [lsort -integer -index 0 $banks]
            foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
                if {[lindex $west 3] ne "MY"} {
                    continue
                }
                set top [expr {min([lindex $west 2], [lindex $east 2]) - round($mouth_depth * $dbu)}]
                lappend region_boxes [expr {[lindex $west 1] - $halo}] [expr {$top - $depth}] \
                    [expr {[lindex $east 0] + $halo}] $top
            }
        } else {
            foreach {x1 y1 x2 y2} $boxes {
                lappend region_boxes [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}] \
                    [expr {[$core xMin] + round($x2 * $dbu)}] [expr {[$core yMin] + round($y2 * $dbu)}]
            }
        }
        lappend guides [guide_region $name $region_boxes $cells]
        set unit_cells($name) $cells
        set unit_boxes($name) $region_boxes
        puts "unit guide $name: [llength $cells] cells"
    }
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Wire length alone up to a rough spread, then timing-driven to the end with
# only the input registers held, each lane's at the west end of its strip.
global_placement -density $place_density -overflow $guide_overflow
remove_guides $guides

set guides {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend guides [guide_region inputs$lane $input_box($lane) $lane_inputs($lane)]
}

# Units named in held_guides stay in their boxes to the end, as the lane
# inputs do, so that timing cannot draw them into a channel.
if {[info exists held_guides]} {
    foreach name $held_guides {
        lappend guides [guide_region held_$name $unit_boxes($name) $unit_cells($name)]
    }
}
global_placement -timing_driven -density $place_density -incremental
remove_guides $guides

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port buffers, the scan_en tree and slew and load limits, then setup.
estimate_parasitics -placement
buffer_ports

# Timing repair may take a port's buffer out, or merge it into a rebuffered
# net, which leaves the port on logic. The nets between the ports and their
# buffers are held.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets [get_full_name $port]]
}

repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies 0
check_constraints place

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew fanout} \
    > $flow_dir/place/setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack > $flow_dir/place/hold_ff.txt

# Paths out of the SRAMs, with their clock to output at the slow-corner figure
set srams {}
foreach cell $sram_cells {
    lappend srams {*}[get_cells -filter "ref_name == $cell" *]
}
report_checks -path_delay max -corner ss -from $srams -group_path_count 6 -endpoint_path_count 1 \
    > $flow_dir/place/sram_ss.txt

report_design_area
report_flavors

puts [format "placed setup ss: wns %.1f tns %.1f" [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss]]
puts [format "placed hold ff: wns %.1f" [sta::worst_slack -min -corner ff]]

save_stage place

# Taps have no function, so the netlist for equivalence and simulation leaves
# them out.
write_verilog -remove_cells [list $tap_cell] [stage_file place v]
