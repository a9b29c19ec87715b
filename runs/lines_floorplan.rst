.. ============================================================================
.. lines_floorplan.rst        derivative floorplan, channel trials, guides
.. ============================================================================

=============================================
Release 3.0: floorplan and trial routes
=============================================

1 First floorplan
=================

The derivative's floorplan is sized from its own cells, as release 1.0's was
("Outline at 54% of the floorplan's cells"). The scan flops are swapped in
first, a trial core counts the taps, and the final core takes standard
cells, scan flops, taps and the seven macros at 54% and 1.4:1. The floorplan
log of ``make lines-floorplan`` on the frozen RTL (commit 00a949c) gives::

    trial core 207.468 x 147.960 um, 3355 taps (0.32%)
    final core 207.954 x 148.500 um, 3367 taps (0.32%)
    core 207.954 x 148.500 um, aspect 1.400, die 31655.8 um2, cells 4996.1 um2 with scan flops, taps 98.2 um2, macros 11581.6 um2, start 54.0%

The trial routes of section 2 ran on the RTL before its last change (commits
d7ccf38 to f57efb1), whose core was 207.900 um wide, 0.054 um less.

The figures that the outline goal is locked from are listed below. The die
is the core with a margin of 1.08 um on each side. The spare clusters are
added after the outline is fixed, which brings the start to 54.5%.

==================================== =======================
Figure                               First floorplan
==================================== =======================
Core width x height                  207.954 x 148.500 um
Core area                            30,881 um2
Die width x height                   210.114 x 150.660 um
Die area                             31,655.8 um2
Standard cells with scan flops       4,996.1 um2
Taps                                 98.2 um2 (3,367)
Macros (four 256x256, two 64x28,     11,581.6 um2
one 64x64 queue)
Spare cells (71 clusters)            151.7 um2
Start utilization                    54.0% (54.5% with spares)
Aspect                               1.400
Channel width between paired banks   20 um (24 um with halos)
==================================== =======================

The banks stand flush with the north edge, 84 um tall, so the band under
them is 62.5 um deep with the halo. With a 20 um channel they reach 187 um,
which leaves a strip of 19 um of rows at the north-east corner under the
source row pins.

2 Trial global routes
=====================

The channel width between the two banks of each pair was chosen before the
outline was recorded, by taking the same netlist through placement, the
clock tree and global route at 20 and at 24 um (``make lines-trial
CHANNEL=24``, which changes only the width in a copy of the settings). Each
width was tried twice, first with the lanes guided alone and then with the
guides of section 3. Global route completed in every run. The overflow
column counts gcell edges over the derated capacity, which the congestion
report lists.

============================ ========= ========= ========== =============
Run                          Channel   Overflow  Setup SS   Hold FF
============================ ========= ========= ========== =============
Lanes guided alone           20 um     22        +40.6 ps   +8.7 ps
Lanes guided alone           24 um     30        +39.0 ps   +9.0 ps
Guides of section 3          20 um     3         +39.7 ps   +5.5 ps
Guides of section 3          24 um     26        +42.0 ps   +7.9 ps
Frozen RTL, guides           20 um     4         +40.9 ps   +5.8 ps
============================ ========= ========= ========== =============

Every listed edge is horizontal congestion. At 20 um the edges lie on the
banks' pin edges, where the read and write buses leave the macros (x 61 and
x 126 um, y 73 to 94 um), and in the first run also at the top of the
north-east corner under the source row pins (x 180 to 186 um, y 137 to
149 um). At 24 um most of them (22 of 26) crowd the 13 um strip at the
north-east corner, where the source row pins come down between bank 3 and
the core's edge, and the rest sit at bank 2's pin edge. The wider channel
buys no relief at the pin edges, which carry the same pins, and takes the
strip that the source row logic needs, so 20 um was kept. The guided run at
20 um, rebuilt on the frozen RTL (last row), is the layout of section 4.

3 Placement by the data flow
============================

Left to itself beyond the lane guides, the first placement at 20 um put the
lookup's 384 valid and LRU flops in the channel between banks 0 and 1, 40 to
60 um from the tag macros, and the half register (``u_bank_array.half_word``)
inside the channel between banks 2 and 3 above its mouth, where DV-04 keeps
it out. The row registers filled the north-east strip and the top of the
east channel.

The placement script now holds units where the floorplan puts them for the
first, wire-length part of global placement, as the lanes are held. The
derivative's settings give three such guides. The bank select and half
register take a strip 10 um deep under each channel's mouth, below its soft
blockage, and stay there through the timing-driven part too. The row
registers take the east end of the band beside the lanes (x 166 to
207.9 um). The lookup, miss entries, edge input and replay queue take the
south-west corner by the tag macros. The lanes' registers take the top of
the band between the two mouths, and the multipliers, tree and score FIFO
the strip under them, clear of the clock root.

The unit medians of the registers in the final layouts built from commits
10a2d59 (lanes guided alone) and d7ccf38 (guides of section 3) show the
change, in um from the die's lower left.

============================== ======================== ========================
Unit registers                 Lanes guided alone       Guides of section 3
============================== ======================== ========================
``half_word``                  x 131, y 80 (in channel) x 127, y 57 (under mouth)
Valid bits                     x 43, y 87 (in channel)  x 14, y 51 (south-west)
Miss entries                   x 37, y 50               x 36, y 39
Row registers                  x 148, y 126             x 188, y 59
Score FIFO                     x 116, y 21              x 189, y 27
============================== ======================== ========================

4 Placed timing of the bank reads
=================================

The worst setup paths at placement by group (``make lines-paths
PATH_STAGE=place`` on the frozen RTL, ideal clocks, the macros' clock to
output at 316 ps, 5% OCV and the specification's uncertainty) cover DV-04.
The bank reads end at the half register with 247.0 ps to spare, and the half
register reaches the lane registers with 583.2 ps, against the 596 ps and
250 ps budgeted.

================================ ========== ==========
Group                            Worst      20th
================================ ========== ==========
Lane inputs to multipliers       +19.4 ps   +81.5 ps
From the tag macros              +63.5 ps   +146.3 ps
Bank reads                       +247.0 ps  +304.1 ps
Half register                    +583.2 ps  +645.0 ps
Lane issue and row select        +112.9 ps  +147.5 ps
Score output                     +65.9 ps   +81.6 ps
================================ ========== ==========

The placed worst slack of the whole design is +19.4 ps, and +40.9 ps after
global route with the tree built, well within 5% of the period. No path
called for an RTL change.

5 What was not checked
======================

The trial routes were judged at global route only. Detailed routing ran on
the chosen 20 um layout alone. The overflow figures rest on the router's
derated capacity, and the bank pin edges hold most of the remaining edges
at both widths.
