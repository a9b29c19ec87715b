# ==============================================================================
# shift.sdc        scan shift mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set shift_period 10000

# The reset and crossing bounds stay at one compute period, which the 833 ps
# grade gives in the environment.
if {[info exists ::env(SDDMM_CLK_PERIOD_PS)]} {
    set clk_period $::env(SDDMM_CLK_PERIOD_PS)
} else {
    set clk_period 943
}

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is left free, so that one mode times both the shift and the capture
# cycles at the shift clocks, and scan_en's own paths to the scan flops' SE
# pins and the clock gates' test enables get setup and hold.

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_ref     [at_mean_arrival clk]
set reg_clk_ref [at_mean_arrival reg_clk]
set budget      [expr {0.40 * $shift_period}]

# Compute clock ports and chains 0 to 7
set clk_inputs [get_ports {edge_valid edge_data* src_valid src_data* axi_arready axi_rvalid axi_rid* axi_rdata*
                           axi_rresp* axi_rlast score_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                           scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {edge_ready src_ready axi_arvalid axi_arid* axi_araddr* axi_rready score_valid score_data*
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7]}]
set_input_delay  {*}$clk_ref -max $budget $clk_inputs
set_input_delay  {*}$clk_ref -min 0       $clk_inputs
set_output_delay {*}$clk_ref -max $budget $clk_outputs
set_output_delay {*}$clk_ref -min 0       $clk_outputs

# Register port, which keeps its functional budget of 5 ns
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_clk_ref -max 5000 $reg_inputs
set_input_delay  {*}$reg_clk_ref -min 0    $reg_inputs
set_output_delay {*}$reg_clk_ref -max 5000 $reg_outputs
set_output_delay {*}$reg_clk_ref -min 0    $reg_outputs

# Chain 8
set_input_delay  {*}$reg_clk_ref -max $budget [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_clk_ref -min 0       [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clk_ref -max $budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clk_ref -min 0       [get_ports {scan_out[8]}]

# scan_en also against reg_clk, for the scan enables of chain 8
set_input_delay  {*}$reg_clk_ref -max $budget -add_delay [get_ports scan_en]
set_input_delay  {*}$reg_clk_ref -min 0       -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Both resets assert asynchronously and are released through two-flop
# synchronizers. Each gets an arrival at its own clock's edge only so that a
# bound of one compute period applies to its paths, which have no hold check.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------

# The chains never cross clocks, so the only crossings are the register
# bridge's synchronized levels and held words, bounded as in functional mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Only scan_en drives the SE pins, and each clock's SE pins take it against
# their own clock. Its arrival at the other clock is the same change seen
# again, not a crossing, and the bound above could not hold its budget.
set reg_clk_enables [get_pins -of_objects [all_registers -clock reg_clk] -filter "lib_pin_name == SE"]
set reg_clk_names   [lmap pin $reg_clk_enables {get_full_name $pin}]
set clk_enables     {}
foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE"] {
    if {[get_full_name $pin] ni $reg_clk_names} {
        lappend clk_enables $pin
    }
}
set_false_path -from [get_clocks clk] -to $reg_clk_enables
set_false_path -from [get_clocks reg_clk] -to $clk_enables
