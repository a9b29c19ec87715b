# ==============================================================================
# compact_256.tcl        flow settings of the compact derivative, by stage
# ==============================================================================

# Read over flow/config.tcl. Plain 'set' lines only, because the floorplan
# check reads them too. A list may run over several lines in braces.

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set sram_cells           {fakeram7_256x256 fakeram7_64x28 fakeregfile_64x64}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 498 rows and 3,486 sites, 18% below release 3.0's die, the
# smallest outline that closed in the trial routes ("Design Specification of
# the compact derivative", section 2). The floorplan's cells and macros then
# fill 66.2% of it, not the specification's 54%; that start is fixed here
# and the checks hold the layout to it.
set core_rows            498
set core_sites           3486
set utilization          0.662

# The released row of banks, two pairs facing 20 um channels, flush with the
# north edge. It spans 187 um of the 188.24 um core, so the strip at the
# north-east corner is under the shortest row and stays blocked.
set bank_cell            fakeram7_256x256
set channel_width        20.0

# Tag macros and the replay queue as in release 3.0
set tag_place            {2.0 20.0 MY 34.63 20.0 R0}
set replay_place         {54.0 0.0 R0}

# The source row pins spread over 64 um of the north edge from the
# north-east corner, over bank 3 and the channel west of it, and come down on
# M5 and M7. At the released 44 um, all over the bank, their jogs at its
# corner overflowed the global route.
set src_pin_width        64.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The worst drop lies at the tag macros, whose current reaches M8 through
# two via stacks of each net, so they get M5 straps of their own at 2.7 um.
# The M9 straps stand at half the released pitch ("Release 4.0: power grid
# of the compact derivative").
set m9_strap             {1.6 1.0 12.0 6.0}
set tag_m5_strap         {0.12 0.072 2.7 0.5}
set tag_grid_halo        0.1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The lanes' registers stand side by side in the band under the banks,
# between the two channel mouths, given from the core's lower left as west,
# bottom, width and height (um). The multipliers, the adder tree and the
# score FIFO take the strip under them, which runs east to the score pins.
set lane_band            {48.0 30.0 94.0 11.0}
set tree_band            {50.0 0.0 188.24 22.0}

# The bank select and the half register stand just south of each channel's
# mouth, below its soft blockage, the source row's skid buffer at the top of
# the band under bank 3, where the row comes down, and the lookup, miss
# entries, edge input and replay queue in the south-west by the tag macros.
set held_guides          {select}
set unit_guides          {
    {select {u_bank_array.*}                                                {mouths 8.0}}
    {rows   {u_src_buffer.*}                                                {142.0 22.0 188.24 48.4}}
    {lookup {u_tag_lookup.* u_miss_ctrl.* u_edge_input.* u_replay_queue.*} {0.0 0.0 48.0 48.4}}
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The builder clocks a gate at its leaf level whatever its branch costs, which
# left the valid and LRU bits 20 ps after the clock's mean and 76 ps of
# register skew against the 64 ps that the miss path leaves ("Design
# Specification of the 256-line derivative", section 4). Gates more than
# 5 ps off the mean at the slow corner take another size, then a net higher
# up their path or a buffer in front (taken as 17 ps), trying the six
# foreseen best in up to three rounds, and the first buffer of a branch
# still 3 ps off takes another size. Leaf buffers 3 ps or more off the mean
# then take the size that brings their registers nearest to it, and again
# in the ECO step, from the extracted wires.
set gate_lead_min        5.0
set gate_sizes           {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gate_lead_buffer     17.0
set gate_lead_tries      6
set gate_lead_rounds     3
set leaf_size_min        3.0
set leaf_trim_min        3.0
set leaf_sizes           {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Radii from the slack that a one-gate fix may cost at 943 ps, as in
# "Design Specification of the 256-line derivative", section 8. The control
# strip is the south-west group, the south edge under the lanes and the
# channel between banks 0 and 1, as boxes from the core's lower left (um).
set spare_radius         18.0
set spare_control_radius 12.7
set spare_control_boxes  {0.0 0.0 60.0 48.4 60.0 0.0 130.0 16.0 33.25 48.4 57.25 134.46}
set spare_pitch_share    1.0
set spare_sample_step    1.0

# Ten cells a cluster, RVT, each with the inputs it ties low and high, then
# the flops' own clock gate, and in the control strip a spare clock gate and
# clock buffer. The flops' gate has its enable tied high from the start.
set spare_logic          {inv0 INVx1 A {} inv1 INVx1 A {} nand NAND2x1 {A B} {} nor NOR2x1 {} {A B} aoi AOI21x1 {A1 A2 B} {} oai OAI21x1 {} {A1 A2 B} xor XOR2x2 {A B} {} buffer BUFx2 A {}}
set spare_flops          2
set spare_flop           SDFHx1
set spare_gate           ICGx1
set spare_gate_enable    high
set spare_clock_buffer   BUFx16f_ASAP7_75t_R
set spare_control_branch u_clock_root.u_miss_gate.u_cell
set spare_other_branch   u_clock_root.u_lanes_gate.u_cell
