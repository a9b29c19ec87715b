# ==============================================================================
# floorplan.tcl        outline, macros, pins, taps, grid and scan swap
# ==============================================================================

source flow/setup.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
read_verilog [stage_file synth v]
link_design $design
set_wire_values
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan cells
# ------------------------------------------------------------------------------

# Flops become scan flops before the outline is sized, so that the core is
# sized from the cells that stand in the floorplan.
source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Standard cells, scan flops and taps included, and macros fill the starting
# share of a core of the planned aspect, rounded to whole rows and sites. A
# trial run may lower the share from make's command line.
if {[info exists ::env(FLOW_UTILIZATION)] && $::env(FLOW_UTILIZATION) ne ""} {
    set utilization $::env(FLOW_UTILIZATION)
}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set site_width [expr {double([$row_site getWidth]) / $dbu}]

proc macros_of {cell} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set bank_master [[ord::get_db] findMaster $bank_cell]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel_span [expr {$channel_width + 2 * $macro_halo}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_size [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]

# The taps' share of the core is only known once the rows are cut around the
# macros. A trial pass lays out a core without taps in its share, counts
# them, and the final pass sizes the core again with that share.
# A grade that replaces a released layout takes its die from that layout's
# DEF, and the core the same margin inside it.
proc released_die {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] ||
        ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height]} {
        error "no units or die area in $path"
    }
    return [list [expr {double($width) / $units}] [expr {double($height) / $units}]]
}

set tap_share 0.0
foreach pass {trial final} {
    if {[info exists outline_def]} {
        lassign [released_die $outline_def] die_width die_height
        set core_width [expr {$die_width - 2 * $core_margin}]
        set core_height [expr {$die_height - 2 * $core_margin}]
    } elseif {[info exists core_rows]} {
        # An outline recorded in whole rows and sites (a compact die) is
        # kept as it stands, whatever the cells fill.
        set core_height [expr {$core_rows * $row_height}]
        set core_width [expr {$core_sites * $site_width}]
    } else {
        set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
        set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
        set core_height [expr {$rows * $row_height}]
        set sites [expr {round($core_area / $core_height / $site_width)}]
        set core_width [expr {$sites * $site_width}]
    }

    # The core sits a margin inside the die, so that no rail or strap
    # reaches the die's edge, where the grid generator would make supply
    # pins of its ends.
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $platform_dir/openRoad/make_tracks.tcl

    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set core_top [expr {double([$core yMax]) / $dbu}]

    # Data banks: two facing pairs flush with the north edge. Each pair's pin
    # edges face a channel wide enough for tapped rows between the halos, and
    # the pairs stand back to back with their halos touching.
    set banks [macros_of $bank_cell]
    if {[llength $banks] != [llength $bank_orient]} {
        error "[llength $banks] instances of $bank_cell, [llength $bank_orient] planned"
    }

    # place_macro moves a macro up onto the tracks of its pin layer, which
    # could lift a bank over the core's edge. The banks then step down one
    # track.
    set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]]
    set track_step [expr {double([lindex [$pin_grid getGridY] 1] - [lindex [$pin_grid getGridY] 0]) / $dbu}]
    set bank_y [expr {$core_top - $bank_height}]

    set x $core_left
    set channels {}
    foreach bank $banks orient $bank_orient {
        set inst [$block findInst $bank]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $bank -location [list $x $bank_y] -orientation $orient
        while {[[$inst getBBox] yMax] > [$core yMax]} {
            set bank_y [expr {$bank_y - $track_step}]
            $inst setPlacementStatus PLACED
            place_macro -macro_name $bank -location [list $x $bank_y] -orientation $orient
        }
        set bank_east [expr {double([[$inst getBBox] xMax]) / $dbu}]
        if {$orient eq "MY"} {
            set x [expr {$bank_east + $channel_span}]
            lappend channels [list $bank_east $x]
        } else {
            set x [expr {$bank_east + 2 * $macro_halo}]
        }
    }
    set bank_y [expr {double([[$inst getBBox] yMin]) / $dbu}]

    # Tag and replay macros, placed from the core's lower left corner below
    # the banks. A place is given for each instance, in name order.
    foreach cell [list $tag_cell $replay_cell] places [list $tag_place $replay_place] {
        if {[llength [macros_of $cell]] != [llength $places] / 3} {
            error "[llength [macros_of $cell]] instances of $cell, [expr {[llength $places] / 3}] planned"
        }
        set height [expr {double([[[ord::get_db] findMaster $cell] getHeight]) / $dbu}]
        foreach name [macros_of $cell] {macro_x macro_y orient} $places {
            if {$core_bottom + $macro_y + $height + 2 * $macro_halo > $bank_y} {
                error "$cell does not fit below the banks, whose lower edge is at [format %.2f $bank_y] um"
            }
            [$block findInst $name] setPlacementStatus PLACED
            place_macro -macro_name $name -location [list [expr {$core_left + $macro_x}] [expr {$core_bottom + $macro_y}]] \
                -orientation $orient
        }
    }

    # Rows are cut back by the halo, and row pieces too short for a tap are
    # dropped, which blocks them.
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width \
        -tap_prefix TAP_ -endcap_prefix PHY_EDGE_
    set taps 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap_master} {
            incr taps
        }
    }
    set core_area [expr {$core_width * $core_height}]
    set tap_share [expr {$taps * $tap_size / $core_area}]
    puts [format "%s core %.3f x %.3f um, %d taps (%.2f%%)" $pass $core_width $core_height $taps [expr {100 * $tap_share}]]
    if {$pass eq "trial"} {
        tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_EDGE_
    }
}

puts [format "core %.3f x %.3f um, aspect %.3f, die %.1f um2, cells %.1f um2 with scan flops, taps %.1f um2, macros %.1f um2, start %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] [expr {$die_width * $die_height}] \
    $cell_area [expr {$taps * $tap_size}] $macro_area \
    [expr {100.0 * ($cell_area + $taps * $tap_size + $macro_area) / $core_area}]]

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# The placer fills the bank channels and crowds their mouths, so the mouths
# get soft blockages.
foreach channel $channels {
    lassign $channel x1 x2
    create_blockage -soft -region [list $x1 [expr {$bank_y - $mouth_depth}] $x2 [expr {$bank_y + $mouth_depth}]]
}

# Further soft blockages from the core's lower left (um), where a settings
# file gives them
if {[info exists soft_blockages]} {
    foreach {x1 y1 x2 y2} $soft_blockages {
        create_blockage -soft -region [list [expr {$core_left + $x1}] [expr {$core_bottom + $y1}] \
            [expr {$core_left + $x2}] [expr {$core_bottom + $y2}]]
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports_matching {patterns {except {}}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $except} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

set channels_west [lindex $channels 0 0]
set channels_east [lindex $channels end 1]
set edge_top [expr {$bank_y - $macro_halo}]
set clock_from [expr {[lindex $clock_stretch 0] * $die_width}]
set clock_to [expr {[lindex $clock_stretch 1] * $die_width}]

# A grade that replaces a released layout copies every signal pin's layer
# and shape from that layout's DEF.
proc copy_released_pins {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "no pins in $path"
    }
    set copied 0
    foreach entry [split [string map [list "\n    - " \x01] $pins] \x01] {
        if {![regexp {^(\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL} $entry -> name]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> layer x1 y1 x2 y2 x y]} {
            error "pin $name of $path is not one shape facing north"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $path is not a port of this design"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "port [$bterm getName] has no pin in $path"
        }
    }
    puts "pins copied: $copied from $path"
}

if {[info exists outline_def]} {
    copy_released_pins $outline_def
} else {
    set_io_pin_constraint -pin_names [ports_matching $pins_north_axi] -region top:$channels_west-$channels_east
    # The source row pins take the strip east of the banks, or a stretch of
    # the north edge of the given width where that strip is too narrow.
    set source_from [expr {$bank_east + $macro_halo}]
    if {[info exists src_pin_width]} {
        set source_from [expr {$die_width - $src_pin_width}]
    }
    set_io_pin_constraint -pin_names [ports_matching $pins_north_src] -region top:$source_from-$die_width
    set_io_pin_constraint -pin_names [ports_matching $pins_west] -region left:0-$edge_top
    set_io_pin_constraint -pin_names [ports_matching $pins_east] -region right:*
    set_io_pin_constraint -pin_names [ports_matching $pins_south $clock_pins] -region bottom:*
    set_io_pin_constraint -pin_names $clock_pins -region bottom:$clock_from-$clock_to
    place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/pdn.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
check_supplies 1
save_stage floorplan
