# ==============================================================================
# path_groups.tcl        worst setup paths of a stage, by group
# ==============================================================================

# Run from the project's root with the flow's environment (FLOW_BUILD) and
# PATH_STAGE naming the stage whose database is read. PATH_OUT receives one
# line for each endpoint of each group.

source flow/setup.tcl

set stage $::env(PATH_STAGE)
read_db [stage_file $stage odb]
set_wire_values
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
# With PATH_SCAN_HELD set, scan_en is held at 0 as sign-off holds it in the
# functional mode, rather than left free as the flow leaves it.
if {[info exists ::env(PATH_SCAN_HELD)] && $::env(PATH_SCAN_HELD) ne ""} {
    read_sdc constraints/func.sdc
    set_timing_derate -late $macro_derate -cell_delay [get_lib_cells [lmap cell $sram_cells { string cat */ $cell }]]
} else {
    read_constraints
}
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    # With PATH_IDEAL set, the clocks stay ideal, so that each group's
    # slack is what its logic leaves of the period.
    if {[info exists ::env(PATH_IDEAL)] && $::env(PATH_IDEAL) ne ""} {
        unset_propagated_clock [all_clocks]
    } else {
        set_propagated_clock [all_clocks]
    }
    if {[file exists [stage_file $stage spef]]} {
        read_parasitics [stage_file $stage spef]
    } elseif {$stage eq "cts"} {
        estimate_parasitics -placement
    } else {
        estimate_parasitics -global_routing
    }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Each group is a name and the options of find_timing_paths that select it.
set lanes u_lane_array.g_lane*
set groups [list \
    "Lane inputs to multipliers"  [list -from [get_cells {u_lane_array.lane_src* u_lane_array.lane_dst*}] -to [get_cells $lanes.u_mul.stage1_*]] \
    "Multiplier stage 1 onwards"  [list -from [get_cells $lanes.u_mul.stage1_*] -to [get_cells $lanes.*]] \
    "Products to tree"            [list -from [get_cells $lanes.*] -to [get_cells u_lane_array.u_tree.*]] \
    "Inside the tree"             [list -from [get_cells u_lane_array.u_tree.*] -to [get_cells u_lane_array.u_tree.*]] \
    "From the tag macros"         [list -from [get_cells u_tag_lookup.u_tag*.u_macro]] \
    "Lookup and miss control"     [list -from [get_cells {u_tag_lookup.* u_miss_ctrl.* u_replay_queue.*}] -to [get_cells {u_tag_lookup.* u_miss_ctrl.* u_replay_queue.* u_edge_input.* u_lane_issue.*}]] \
    "Bank reads"                  [list -from [get_cells u_bank_array.u_bank*.u_macro]] \
    "Root gate enables"           [list -to [get_pins -hierarchical u_clock_root.*/ENA]] \
    "Lane issue and row select"   [list -from [get_cells u_lane_issue.*] -to [get_cells u_lane_array.*]] \
    "Score output"                [list -to [get_cells u_score_output.*]] \
    "Input ports"                 [list -from [all_inputs]] \
    "Source row inputs"           [list -from [get_ports src_*]] \
    "AXI inputs"                  [list -from [get_ports axi_*]] \
    "Output ports"                [list -to [all_outputs]] \
]

# The 256-line derivative's half register
set half [get_cells -quiet u_bank_array.half_word*]
if {[llength $half]} {
    lappend groups "Half register" [list -from $half]
}

# Registers and macros of the control strip, where the spare cells' reach
# is shortest, given as boxes from the core's lower left (um)
if {[info exists spare_control_boxes]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set strip {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {(![$master isSequential] && ![$master isBlock]) || [string match ICG* [$master getName]]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {double(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $dbu}]
        set y [expr {double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $dbu}]
        foreach {x1 y1 x2 y2} $spare_control_boxes {
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                lappend strip [sta::find_instance [$inst getName]]
                break
            }
        }
    }
    lappend groups "Into the control strip" [list -to $strip] "Out of the control strip" [list -from $strip]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Depth counts the cells after the startpoint, and the flavours are those
# of the same cells. Skew is the capture clock's
# arrival less the launch clock's, with the reconvergence credit, so a
# negative skew costs setup. Port paths and ideal clocks get none.
set out [open $::env(PATH_OUT) w]
puts $out "group\tslack_ps\tdepth\tskew_ps\tlvt\trvt\tslvt\tstart\tend"
foreach {name options} $groups {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack {*}$options]
    foreach end $ends {
        set start [$end startpoint]
        set pins [lreverse [[$end path] pins]]
        set depth 0
        array set flavors {L 0 R 0 SL 0}
        foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
            if {[get_property $pin direction] eq "output"} {
                incr depth
                set cell [get_property [get_property $pin instance] ref_name]
                if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavor]} {
                    incr flavors($flavor)
                }
            }
        }
        set skew 0.0
        set index [lsearch -exact $pins $start]
        if {$index > 0 && [get_property [lindex [all_clocks] 0] propagated]} {
            set launch [get_property [lindex $pins [expr {$index - 1}]] arrival_max_rise]
            set capture [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
            set skew [expr {$capture - $launch + [$end check_crpr] * 1e12}]
        }
        puts $out [format "%s\t%.1f\t%d\t%.1f\t%d\t%d\t%d\t%s\t%s" $name [expr {[$end slack] * 1e12}] $depth \
            $skew $flavors(L) $flavors(R) $flavors(SL) [get_full_name $start] [get_full_name [lindex $pins end]]]
    }
}
close $out
puts "path groups: [expr {[llength $groups] / 2}] groups written to $::env(PATH_OUT)"
