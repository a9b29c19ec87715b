.. ============================================================================
.. lines_first_synthesis.rst        derivative's first synthesis and count
.. ============================================================================

=====================================
Release 3.0: first synthesis
=====================================

1 Run
=====

The derivative's RTL (release 2.2's patched source with the derivative's
patch) was synthesized at the specification's 943 ps with the released
synthesis script and settings (``make lines-synth``, commit 10a2d59). The
log's summary line reads::

    28975 cells, 7595 of them registers, area 15826.2; the clock of 943 ps is met with 2 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    cells 28975  slvt 1497  share 0.052

The area includes the seven macros (11,581.6 um2), so the standard cells
take 4,244.6 um2 before the scan swap.

2 Count against the plan
========================

The counts at each point of the flow are listed below beside release 2.2,
whose RTL the derivative starts from, and the plan's estimate ("Design
Specification of the 256-line derivative", section 7). The derivative is
given at its first synthesis and with the frozen RTL of commit 00a949c, whose
only change moves one flop to another clock ("Release 3.0: first full pass",
section 2). Placed cells are standard cells after global placement and
repair, spares included and taps left out. Final cells are those of the
routed layout on the same terms.

=============================== ============= ============= ============= ============
Figure                          Release 2.2   First         Frozen RTL    Plan
=============================== ============= ============= ============= ============
Synthesized cells               27,609        28,975        29,022
Registers                       7,269         7,595         7,595
Placed cells with spares                      32,985        33,017
Final cells, spares left out    35,359        39,032        38,853
Spare cells                     1,227         1,003         1,003         about 2,000
Final cells with spares         36,586        40,035        39,856        about 37,000
Taps                            3,078         3,367         3,367
=============================== ============= ============= ============= ============

Release 2.2's synthesized count is that of its own synthesis at 833 ps, and
its final counts are release 2.1's layout, which the metal ECO kept. The
registers grow by 326, which is the 128-bit half register, the 192 further
valid and LRU bits and a few control flops. Synthesis adds 1,366 cells in
all against the plan's 1,140.

The final count is 8% over the plan's estimate of about 37,000, for two
reasons. The plan started from release 1.0's 34,000 cells, but the
derivative carries the grade's rewrites and the 2.2 counters, whose layout
has 35,359 cells without spares. And the larger die takes more buffers:
9,157 against 6,749 in release 2.1 (first layout), since the bank read bus
and the row registers span about 55% more area. The spare clusters are fewer than the
plan's figure, because the radius derived for 943 ps is 18 um against the
grade's 12.5 um, so 71 clusters cover the larger core. The count stands far
below the locked ceiling of 76,000, and eight lanes stay.

3 Not checked
=============

The synthesis estimate of 2 ps of slack is the tool's own estimate before
placement. The placed and routed figures are in "Release 3.0: floorplan and
trial routes" and "Release 3.0: first full pass".
