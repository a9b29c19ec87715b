# ==============================================================================
# func.sdc        functional mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The 833 ps grade gives its period in the environment.
if {[info exists ::env(SDDMM_CLK_PERIOD_PS)]} {
    set clk_period $::env(SDDMM_CLK_PERIOD_PS)
} else {
    set clk_period 943
}
set reg_clk_period 10000

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift is off in this mode. The layout flow sets flow_scan_free to leave
# scan_en free, so that scan_en gets its buffer tree and the shift paths get
# hold repair.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_ref     [at_mean_arrival clk]
set reg_clk_ref [at_mean_arrival reg_clk]

# Edge stream
set edge_budget [expr {0.40 * $clk_period}]
set_input_delay  {*}$clk_ref -max $edge_budget [get_ports {edge_valid edge_data*}]
set_input_delay  {*}$clk_ref -min 0            [get_ports {edge_valid edge_data*}]
set_output_delay {*}$clk_ref -max $edge_budget [get_ports edge_ready]
set_output_delay {*}$clk_ref -min 0            [get_ports edge_ready]

# Source rows
set src_budget [expr {0.45 * $clk_period}]
set_input_delay  {*}$clk_ref -max $src_budget [get_ports {src_valid src_data*}]
set_input_delay  {*}$clk_ref -min 0           [get_ports {src_valid src_data*}]
set_output_delay {*}$clk_ref -max $src_budget [get_ports src_ready]
set_output_delay {*}$clk_ref -min 0           [get_ports src_ready]

# AXI4 read master
set axi_budget  [expr {0.55 * $clk_period}]
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_rready}]
set_input_delay  {*}$clk_ref -max $axi_budget $axi_inputs
set_input_delay  {*}$clk_ref -min 0           $axi_inputs
set_output_delay {*}$clk_ref -max $axi_budget $axi_outputs
set_output_delay {*}$clk_ref -min 0           $axi_outputs

# Score stream
set score_budget [expr {0.45 * $clk_period}]
set_input_delay  {*}$clk_ref -max $score_budget [get_ports score_ready]
set_input_delay  {*}$clk_ref -min 0             [get_ports score_ready]
set_output_delay {*}$clk_ref -max $score_budget [get_ports {score_valid score_data*}]
set_output_delay {*}$clk_ref -min 0             [get_ports {score_valid score_data*}]

# Register port
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_clk_ref -max 5000 $reg_inputs
set_input_delay  {*}$reg_clk_ref -min 0    $reg_inputs
set_output_delay {*}$reg_clk_ref -max 5000 $reg_outputs
set_output_delay {*}$reg_clk_ref -min 0    $reg_outputs

# Scan, chains 0 to 7 on clk and chain 8 on reg_clk
set scan_budget     [expr {0.40 * $clk_period}]
set reg_scan_budget [expr {0.40 * $reg_clk_period}]
set scan_inputs     [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$clk_ref     -max $scan_budget     $scan_inputs
set_input_delay  {*}$clk_ref     -min 0                $scan_inputs
set_output_delay {*}$clk_ref     -max $scan_budget     $scan_outputs
set_output_delay {*}$clk_ref     -min 0                $scan_outputs
set_input_delay  {*}$reg_clk_ref -max $reg_scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_clk_ref -min 0                [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clk_ref -max $reg_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clk_ref -min 0                [get_ports {scan_out[8]}]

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

# The register bridge passes request and acknowledge levels through two-flop
# synchronizers, with address, write data and read data held stable behind
# them. Each direction is bounded to one compute period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
