# ==============================================================================
# grade_1200_metal.tcl        flow settings of release 2.2 over 2.1's
# ==============================================================================

# Read after flow/grade_1200_spare.tcl. Plain 'set' lines only.

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Each cluster's flop gate has its enable tied high, so every spare flop is
# clocked in both modes and a metal fix finds its flops running.
set spare_gate_enable    high
