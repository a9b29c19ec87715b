# ==============================================================================
# spares.tcl        spare cell clusters, placed and fixed
# ==============================================================================

source flow/setup.tcl

read_db [stage_file floorplan odb]
set_wire_values
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc in_boxes {x y boxes} {
    foreach {x1 y1 x2 y2} $boxes {
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Control strip boxes in database units
set control_boxes {}
foreach {x1 y1 x2 y2} $spare_control_boxes {
    lappend control_boxes [expr {$core_x + [um $x1]}] [expr {$core_y + [um $y1]}] \
        [expr {$core_x + [um $x2]}] [expr {$core_y + [um $y2]}]
}

# ------------------------------------------------------------------------------
# Rows and obstacles
# ------------------------------------------------------------------------------

# Cells may stand on the rows, which the floorplan already cut back around
# the macros' halos, but not on taps or in a channel's mouth.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

array set row_orient {}
array set row_spans {}
array set taken {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_orient($y) [$row getOrient]
    lappend row_spans($y) [$box xMin] [$box xMax]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend taken($y) [$box xMin] [$box xMax]
    }
}
set row_ys [lsort -integer [array names row_orient]]

proc free_at {y x1 x2} {
    if {![info exists ::row_spans($y)]} {
        return 0
    }
    set inside 0
    foreach {left right} $::row_spans($y) {
        if {$x1 >= $left && $x2 <= $right} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[info exists ::taken($y)]} {
        foreach {left right} $::taken($y) {
            if {$x1 < $right && $left < $x2} {
                return 0
            }
        }
    }
    foreach {bx1 by1 bx2 by2} $::blocked {
        if {$x1 < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y + $::row_height} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Each entry is a name, a master and the pins tied low, tied high, on
# scan_en, on the branch clock and on the cluster's clock.
set cluster_cells {}
foreach {name master lows highs} $spare_logic {
    lappend cluster_cells [list $name ${master}_ASAP7_75t_R $lows $highs {} {} {}]
}
for {set index 0} {$index < $spare_flops} {incr index} {
    lappend cluster_cells [list flop$index ${spare_flop}_ASAP7_75t_R D {} SE {} CLK]
}

# The flops' gate has its enable tied low unless the release ties it high
# (spare_gate_enable high), which lets the spare flops take the clock
# without a metal change.
if {[info exists spare_gate_enable] && $spare_gate_enable eq "high"} {
    lappend cluster_cells [list gate ${spare_gate}_ASAP7_75t_R {} ENA SE CLK {}]
} else {
    lappend cluster_cells [list gate ${spare_gate}_ASAP7_75t_R ENA {} SE CLK {}]
}
set control_cells [list \
    [list icg ${spare_gate}_ASAP7_75t_R ENA {} SE CLK {}] \
    [list clock_buffer $spare_clock_buffer {} {} {} {} A]]
set tie_cells [list [list tielo [lindex $tie_low 0] {} {} {} {} {}] [list tiehi [lindex $tie_high 0] {} {} {} {} {}]]

proc masters_of {entries} {
    lmap entry $entries { [ord::get_db] findMaster [lindex $entry 1] }
}

proc width_of {entries} {
    set width 0
    foreach master [masters_of $entries] {
        if {$master eq "NULL"} {
            error "a spare cell's master is missing from the libraries"
        }
        incr width [$master getWidth]
    }
    return $width
}

# A cluster stands on two rows, its logic on the first and its flops, gates
# and ties on the second.
proc cluster_rows {control} {
    set first {}
    set second {}
    foreach entry $::cluster_cells {
        if {[string match flop* [lindex $entry 0]] || [lindex $entry 0] eq "gate"} {
            lappend second $entry
        } else {
            lappend first $entry
        }
    }
    if {$control} {
        lappend second {*}$::control_cells
    }
    lappend first {*}$::tie_cells
    return [list $first $second]
}

# The lower-left corner nearest to a point where both rows of a cluster fit,
# searched outward row by row and site by site
proc cluster_spot {x y control} {
    lassign [cluster_rows $control] first second
    set width [expr {max([width_of $first], [width_of $second])}]
    set best ""
    set reach [um 12.0]
    foreach row_y $::row_ys {
        if {abs($row_y - $y) > $reach || ![info exists ::row_orient([expr {$row_y + $::row_height}])]} {
            continue
        }
        for {set step 0} {$step < $reach} {incr step $::site_width} {
            foreach sign {-1 1} {
                set left [expr {$x - $width / 2 + $sign * $step}]
                set left [expr {$left - ($left - $::core_x) % $::site_width}]
                set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $::row_height - $y)}]
                if {$best ne "" && $distance >= [lindex $best 2]} {
                    continue
                }
                if {[free_at $row_y $left [expr {$left + $width}]] &&
                    [free_at [expr {$row_y + $::row_height}] $left [expr {$left + $width}]]} {
                    set best [list $left $row_y $distance]
                }
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Cover
# ------------------------------------------------------------------------------

# Sample points on the rows, mouths included since repair may place cells
# there, each with the radius that must reach it less half a sample pitch's
# diagonal, so that a cell between samples is within the radius too
set samples {}
set step_x [um $spare_sample_step]
set row_step [expr {max(1, round([um $spare_sample_step] / $row_height))}]
set sample_reach [expr {round(hypot($step_x, $row_step * $row_height) / 2)}]
for {set index 0} {$index < [llength $row_ys]} {incr index $row_step} {
    set y [lindex $row_ys $index]
    set center_y [expr {$y + $row_height / 2}]
    foreach {left right} $row_spans($y) {
        for {set x [expr {$left + $step_x / 2}]} {$x < $right} {incr x $step_x} {
            set radius [expr {[in_boxes $x $center_y $control_boxes] ? $spare_control_radius : $spare_radius}]
            set radius [expr {[um $radius] - $sample_reach}]
            lappend samples [list $x $center_y $radius]
        }
    }
}

# Lattice of each region first, a square pitch that reaches every point
# within the radius, then greedy patches for the samples left over.
set sites {}
foreach {radius boxes control} [list $spare_control_radius $control_boxes 1 $spare_radius {} 0] {
    set pitch [expr {([um $radius] - $sample_reach) * sqrt(2.0) * $spare_pitch_share}]
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            set x [expr {round($x)}]
            set y [expr {round($y)}]
            if {$control != [in_boxes $x $y $control_boxes]} {
                continue
            }
            lappend sites [list $x $y $control]
        }
    }
}

proc covers {site sample} {
    lassign $site x y
    lassign $sample sx sy radius
    expr {hypot($x - $sx, $y - $sy) <= $radius}
}

array set cluster_at {}
set clusters {}
# A cluster takes the control strip's cells where it lands, not where it
# was aimed, so a spot that crosses the strip's edge is sought again.
proc add_cluster {x y control} {
    foreach attempt {1 2} {
        set spot [cluster_spot $x $y $control]
        if {$spot eq ""} {
            return ""
        }
        lassign $spot left row_y
        lassign [cluster_rows $control] first second
        set width [expr {max([width_of $first], [width_of $second])}]
        set landed [in_boxes [expr {$left + $width / 2}] [expr {$row_y + $::row_height}] $::control_boxes]
        if {$landed == $control} {
            break
        }
        set control $landed
    }
    if {$landed != $control} {
        error "no spot for a spare cluster near ([expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}]) um\
            on one side of the control strip's edge"
    }
    foreach entries [list $first $second] y [list $row_y [expr {$row_y + $::row_height}]] {
        lappend ::taken($y) $left [expr {$left + [width_of $entries]}]
    }
    set center [list [expr {$left + $width / 2}] [expr {$row_y + $::row_height}] $control $left $row_y]
    lappend ::clusters $center
    return $center
}

foreach site $sites {
    lassign $site x y control
    if {[in_boxes $x $y $blocked]} {
        continue
    }
    set useful 0
    foreach sample $samples {
        if {[covers $site $sample]} {
            set useful 1
            break
        }
    }
    if {$useful} {
        add_cluster $x $y $control
    }
}

set left_over {}
foreach sample $samples {
    set covered 0
    foreach cluster $clusters {
        if {[covers $cluster $sample]} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend left_over $sample
    }
}
set lattice [llength $clusters]
while {[llength $left_over]} {
    set best ""
    set best_count 0
    foreach candidate $left_over {
        set count 0
        foreach sample $left_over {
            if {[covers $candidate $sample]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $candidate
            set best_count $count
        }
    }
    lassign $best x y
    set cluster [add_cluster $x $y [in_boxes $x $y $control_boxes]]
    if {$cluster eq ""} {
        error "no room for a spare cluster near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
    }
    set still {}
    foreach sample $left_over {
        if {![covers $cluster $sample]} {
            lappend still $sample
        }
    }
    if {[llength $still] == [llength $left_over]} {
        error "a spare cluster near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um covers none of the samples left"
    }
    set left_over $still
}
puts "spare sites: [llength $samples] samples, [llength $clusters] clusters ($lattice on the lattice)"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The spare flops and gates hang on a root branch that is gated at idle, the
# miss branch in the control strip and the lanes' branch elsewhere.
proc gated_net {gate} {
    set inst [[ord::get_db_block] findInst $gate]
    if {$inst eq "NULL"} {
        error "no root gate $gate"
    }
    return [[$inst findITerm GCLK] getNet]
}
set control_branch [gated_net $spare_control_branch]
set other_branch [gated_net $spare_other_branch]
set scan_enable [[$block findBTerm scan_en] getNet]


set index 0
set counts [dict create]
set tie_nets {}
foreach cluster [lsort -index 1 -integer [lsort -index 0 -integer $clusters]] {
    lassign $cluster x y control left row_y
    set prefix [format "spare_c%02d" $index]
    if {$index > 99} {
        error "over 100 spare clusters"
    }
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    lappend tie_nets $low $high
    set clock [odb::dbNet_create $block ${prefix}_clock]
    set branch [expr {$control ? $control_branch : $other_branch}]
    lassign [cluster_rows $control] first second
    foreach entries [list $first $second] y [list $row_y [expr {$row_y + $row_height}]] {
        set at $left
        foreach entry $entries {
            lassign $entry name master lows highs enables branches clocks
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
            $inst setOrient $row_orient($y)
            $inst setLocation $at $y
            $inst setPlacementStatus FIRM
            incr at [[$inst getMaster] getWidth]
            if {$name eq "tielo"} {
                [$inst findITerm [lindex $tie_low 1]] connect $low
            } elseif {$name eq "tiehi"} {
                [$inst findITerm [lindex $tie_high 1]] connect $high
            }
            foreach pin $lows {
                [$inst findITerm $pin] connect $low
            }
            foreach pin $highs {
                [$inst findITerm $pin] connect $high
            }
            foreach pin $enables {
                [$inst findITerm $pin] connect $scan_enable
            }
            foreach pin $branches {
                [$inst findITerm $pin] connect $branch
            }
            foreach pin $clocks {
                [$inst findITerm $pin] connect $clock
            }
            if {$name eq "gate"} {
                [$inst findITerm GCLK] connect $clock
            }
            if {$branches eq "" && $clocks eq ""} {
                $inst setDoNotTouch 1
            }
            dict incr counts [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
        }
    }
    incr index
}
# Ties and logic spares are held from here on, and the clocked ones once
# the clock tree is built, since a held sink or clock net stops the tree
# builder.
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set cells 0
set area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr cells
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
puts [format "spare cells: %d in %d clusters, %.1f um2, radius %.1f um (control strip %.1f um)" \
    $cells $index $area $spare_radius $spare_control_radius]
puts "spare mix: [lsort -stride 2 -index 0 $counts]"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

global_connect
check_macros
check_supplies 1
save_stage floorplan

# The spare flops hold their state in every functional cycle and have no
# counterpart in the synthesized netlist. This netlist, spares and scan flops
# in, is the reference that the final layout's equivalence is judged against.
write_verilog -remove_cells [list $tap_cell] [stage_file floorplan v]
