# ==============================================================================
# grade_1200_spare.tcl        flow settings of release 2.1, by stage
# ==============================================================================

# Read over flow/config.tcl. Plain 'set' lines only, because the floorplan
# check reads them too.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set outline_def          $::env(FLOW_OUTLINE_DEF)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Radii from the 53 ps that a one-gate fix may cost at 833 ps (design plan,
# section 9.2). The control strip is the south strip under the banks and the
# channel between banks 0 and 1, as boxes from the core's lower left (um).
set spare_radius         12.5
set spare_control_radius 8.8
set spare_control_boxes  {0.0 0.0 111.0 35.0 16.7 35.0 35.7 119.1}
set spare_pitch_share    1.0
set spare_sample_step    1.0

# Ten cells a cluster, RVT, each with the inputs it ties low and high, then
# the flops' own clock gate, and in the control strip a spare clock gate and
# clock buffer
set spare_logic          {inv0 INVx1 A {} inv1 INVx1 A {} nand NAND2x1 {A B} {} nor NOR2x1 {} {A B} aoi AOI21x1 {A1 A2 B} {} oai OAI21x1 {} {A1 A2 B} xor XOR2x2 {A B} {} buffer BUFx2 A {}}
set spare_flops          2
set spare_flop           SDFHx1
set spare_gate           ICGx1
set spare_clock_buffer   BUFx16f_ASAP7_75t_R
set spare_control_branch u_clock_root.u_miss_gate.u_cell
set spare_other_branch   u_clock_root.u_lanes_gate.u_cell

# ------------------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------------------

# Units whose cells may take a higher threshold, by instance name, and the
# setup slack at SS that every path through a swapped cell keeps (ps)
set recover_units        {u_lane_array.* u_src_buffer.* u_bank_array.* src_*}
set recover_margin       15.0
