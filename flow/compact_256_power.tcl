# ==============================================================================
# compact_256_power.tcl        recovery settings of the power derivative
# ==============================================================================

# Read after flow/compact_256.tcl. Every setting read up to global
# placement stays release 4.0's, and make compact-power-settings holds them so.

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The spare clusters' own clock nets drive two flops and the spare clock
# buffer's input, so the tree builder's buffer on each goes.
set clock_unbuffered_nets {spare_c*_clock}

# Each clock buffer, from the root down, takes the smallest of leaf_rule_sizes
# that keeps every register and SRAM clock pin within leaf_span (ps) of the
# earliest and the latest, and its slew within clock_slew_max (ps, slow
# corner), in leaf_passes passes, at the clock step and again in the ECO
# step. The span is that of release 4.0's final registers in the flow's
# view (24.8 ps, 59 ps of register skew at sign-off), so the skew stays
# 4.0's. Buffers that feed only spare cells take the smallest size that
# keeps the slew. The sizes run in order of internal power, an RVT buffer
# ahead of the LVT one of its size.
set leaf_span            24.5
set leaf_rule_sizes      {
    BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L
    BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_R BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_L
    BUFx24_ASAP7_75t_R BUFx24_ASAP7_75t_L
}
set leaf_passes          2
set clock_slew_max       60.0
set spare_feed_sizes     {
    BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
    BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L
    BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L
    BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Datapath
# ------------------------------------------------------------------------------

# Cells whose every path starts and ends in the lanes, the adder tree, the
# source buffer or the bank reads, off the control strip's paths, take a
# smaller size or a slower flavour while their paths keep the margin (ps).
set recovery_units       {u_lane_array.* u_src_buffer.* u_bank_array.* src_*}
set recovery_margin      30.0
set recovery_eco_margin  15.0
set recovery_flavors     {R L SL}
