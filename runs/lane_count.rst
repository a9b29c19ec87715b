.. ============================================================================
.. lane_count.rst        choice of LANES from the first full cell count
.. ============================================================================

==============================
Lane count from the cell count
==============================

1 Figures
=========

The first synthesis of the complete RTL, at LANES = 8, gave the cell counts
below. The placed and final counts are from the first layout ("First layout
of the full RTL to GDS") and leave out taps and fillers.

=========================================== ===========
Stage                                       Cells
=========================================== ===========
Synthesis, whole engine                     27,344
Synthesis, lane datapath alone (lanes,
multipliers, adder tree)                    14,587
Placement, with scan and repair             29,446
Final, with the clock tree and hold buffers 33,421
=========================================== ===========

2 Decision
==========

The plan expects about 40,000 synthesized and 50,000 placed cells, with
LANES = 8, and allows LANES = 4 if 8 lanes land far above that size. Eight
lanes land below it, at 33,421 final cells. Four lanes would remove four
multipliers and replace ten adders by seven (three per cycle and four
joining), so the engine would shrink further, to an estimated 20,000 to
22,000 synthesized cells from the lane datapath's share. This estimate was not
synthesized, because the RTL is written for eight lanes. Neither lane count
comes near 50,000 cells. LANES stays 8, which is the nearer of the two and
the only one that gives the specified 8 cycles per edge. Nothing is padded or
cut to reach the planned size.

The gap is mostly in the lanes. The plan estimated about 24,000 cells for the
ten FP32 adders and the multipliers, and the whole lane datapath synthesized
alone came to 14,587 cells.
