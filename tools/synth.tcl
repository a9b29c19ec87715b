# ==============================================================================
# synth.tcl        gatesyn script, RTL to the slow-corner netlist
# ==============================================================================

# Run from the project's root as 'gatesyn tools/synth.tcl'. tools.mk passes
# the design in SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDES, SYNTH_RESETS and
# SYNTH_OUT.

source flow/config.tcl

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set sdc_file constraints/func.sdc

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Every flavour at the slow corner, SRAM views last since the first file sets
# the units.
read_liberty {*}[kit_liberty $synth_corner]
read_lef {*}[kit_lefs]
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set include_options {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# Registers pair by name with the RTL and hold their own polarity, so that
# equivalence and the layout's scan swap see the RTL's flops. The SRAMs stay
# even while nothing reads one, so that the floorplan always holds all six.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort $synth_effort -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$design.v

# ------------------------------------------------------------------------------
# Flavour share
# ------------------------------------------------------------------------------

set total 0
set slvt  0
foreach cell [get_cells *] {
    incr total
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $total}]
puts [format "cells %d  slvt %d  share %.3f" $total $slvt $share]
if {$share > $slvt_max_share} {
    flow_warning [format "SLVT share %.3f is over %.2f" $share $slvt_max_share]
}
