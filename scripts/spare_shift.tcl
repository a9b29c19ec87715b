# ==============================================================================
# spare_shift.tcl        shift-mode timing of the spare flops' chain paths
# ==============================================================================

# Run from the project's root with the flow's environment (FLOW_BUILD),
# SHIFT_SDC naming the shift constraints and SHIFT_OUT a folder for the
# report. Prints one verdict line.

source flow/setup.tcl

proc verdict {text} {
    puts $text
    exit [expr {![string match "SHIFT PASS*" $text]}]
}

if {[catch {
    read_db [stage_file final odb]
    set_wire_values
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    read_parasitics [stage_file final spef]
} error]} {
    verdict "SHIFT FAIL: cannot run: $error"
}

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------

set flops [get_cells -quiet spare_c*_flop*]
if {![llength $flops]} {
    verdict "SHIFT FAIL: cannot run: no spare flops in [stage_file final odb]"
}
set unclocked 0
foreach flop $flops {
    if {![llength [get_property [get_pins [get_full_name $flop]/CLK] clocks]]} {
        incr unclocked
    }
}

# Worst slack of the paths out of and into the spare flops, setup at SS and
# hold at FF
proc worst {direction delay corner} {
    set ends [find_timing_paths $direction $::flops -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set slack 1e30
    foreach end $ends {
        set slack [expr {min($slack, 1e12 * [$end slack])}]
    }
    return [list [llength $ends] $slack]
}

lassign [worst -from max ss] out_count out_setup
lassign [worst -from min ff] - out_hold
lassign [worst -to max ss] in_count in_setup
lassign [worst -to min ff] - in_hold

file mkdir $::env(SHIFT_OUT)
set report [file join $::env(SHIFT_OUT) unconstrained.txt]
check_setup -unconstrained_endpoints > $report
set channel [open $report]
set unconstrained [llength [lsearch -all -regexp [split [read $channel] \n] {\S}]]
close $channel

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set figures [format "%d spare flops, %d unclocked; %d paths out, setup %.1f ps at SS, hold %.1f ps at FF;\
 %d paths in, setup %.1f ps, hold %.1f ps; %d report lines of unconstrained endpoints (final layout, shift mode)" \
    [llength $flops] $unclocked $out_count $out_setup $out_hold $in_count $in_setup $in_hold $unconstrained]
if {$unclocked || !$out_count || !$in_count || $unconstrained || min($out_setup, $out_hold, $in_setup, $in_hold) < 0} {
    verdict "SHIFT FAIL: $figures"
}
verdict "SHIFT PASS: $figures"
