# ==============================================================================
# place.tcl        global placement, scan chains and repair
# ==============================================================================

source flow/setup.tcl

read_db [stage_file floorplan odb]
set_wire_values
read_constraints

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

source flow/clock_root.tcl
global_placement -timing_driven -density $place_density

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
