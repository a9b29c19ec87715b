# ==============================================================================
# scan_enable.tcl        scan_en paths timed by the shift constraints
# ==============================================================================

# Run from the project's root with FLOW_BUILD, SCAN_ENABLE_STAGE (a stage
# folder of the flow) and SHIFT_SDC set. Prints one verdict line. Slack is
# sign-off's to judge; this holds the constraints to timing every pin.

source flow/setup.tcl

proc verdict {text} {
    puts $text
    exit [expr {![string match "SCAN_EN PASS*" $text]}]
}

if {[catch {
    read_db [stage_file $::env(SCAN_ENABLE_STAGE) odb]
    read_sdc $::env(SHIFT_SDC)
} error]} {
    verdict "SCAN_EN FAIL: cannot run: $error"
}

# Test enable pins
set pins {}
foreach pin [get_pins -hierarchical */SE] {
    if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
    }
}
if {![llength $pins]} {
    verdict "SCAN_EN FAIL: cannot run: no SE pins in [stage_file $::env(SCAN_ENABLE_STAGE) odb]"
}

# Pins reached by a timed path from scan_en
proc reached {delay} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $::pins -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    return [llength $ends]
}
set setup [reached max]
set hold [reached min]

set figures [format "%d of %d SE pins timed from scan_en for setup, %d for hold (%s, shift mode)" \
    $setup [llength $pins] $hold $::env(SCAN_ENABLE_STAGE)]
if {$setup != [llength $pins] || $hold != [llength $pins]} {
    verdict "SCAN_EN FAIL: $figures"
}
verdict "SCAN_EN PASS: $figures"
