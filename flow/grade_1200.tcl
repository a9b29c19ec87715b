# ==============================================================================
# grade_1200.tcl        flow settings of the 833 ps grade, by stage
# ==============================================================================

# Read over flow/config.tcl. Plain 'set' lines only, because the floorplan
# check reads them too.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The grade replaces release 1.1 on the chip, so it keeps the released die
# and every signal pin.
set outline_def      $::env(FLOW_OUTLINE_DEF)
