# ==============================================================================
# scan_enable.tcl        scan_en paths timed by the shift constraints
# ==============================================================================

# Run from the project's root with FLOW_BUILD, SCAN_ENABLE_STAGE (a stage
# folder of the flow) and SHIFT_SDC set. Prints one verdict line. Slack is
# sign-off's to judge; this holds the constraints to timing every pin
# against its own clock.

source flow/setup.tcl

proc verdict {text} {
    puts $text
    exit [expr {![string match "ENABLES PASS*" $text]}]
}

if {[catch {
    read_db [stage_file $::env(SCAN_ENABLE_STAGE) odb]
    read_sdc $::env(SHIFT_SDC)
} error]} {
    verdict "ENABLES FAIL: cannot run: $error"
}

# Test enable pins
set pins {}
foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE"] {
    if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
    }
}
if {![llength $pins]} {
    verdict "ENABLES FAIL: cannot run: no SE pins in [stage_file $::env(SCAN_ENABLE_STAGE) odb]"
}

# Pins reached from scan_en against their own clock, and paths that reach a
# pin from scan_en's arrival at the other clock, which must be false
proc reached {delay} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $::pins -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 4]
    set own {}
    set crossing 0
    foreach end $ends {
        if {[get_name [get_property $end startpoint_clock]] eq [get_name [get_property $end endpoint_clock]]} {
            dict set own [get_full_name [get_property $end endpoint]] 1
        } else {
            incr crossing
        }
    }
    return [list [dict size $own] $crossing]
}
lassign [reached max] setup setup_crossing
lassign [reached min] hold hold_crossing

set figures [format "%d of %d SE pins timed from scan_en against their own clock for setup, %d for hold,\
 %d paths from its arrival at the other clock (%s, shift mode)" \
    $setup [llength $pins] $hold [expr {$setup_crossing + $hold_crossing}] $::env(SCAN_ENABLE_STAGE)]
if {$setup_crossing || $hold_crossing} {
    verdict "ENABLES FAIL: paths from scan_en's arrival at the other clock remain; $figures"
}
if {$setup != [llength $pins] || $hold != [llength $pins]} {
    verdict "ENABLES FAIL: SE pins left untimed against their own clock; $figures"
}
verdict "ENABLES PASS: $figures"
