.. ============================================================================
.. plan_compact.rst        specification of the compact derivative
.. ============================================================================

=========================================================================
sddmm_engine release 4.0: Design Specification of the compact derivative
=========================================================================

1 Design
========

Release 4.0 is release 3.0 (the 256-line cache, "Design Specification of the
256-line derivative") on a smaller die. An accelerator places 32 engines, so
every square micrometre of the macro is paid for 32 times. Function, RTL,
testbench, ports, registers, macros, scan chains and the 943 ps clock are
release 3.0's, and the compact build reads release 3.0's patched sources byte
for byte. The die is 26,013.0 um2, 17.8% below release 3.0's 31,655.8 um2,
at 1.4:1 with the released pin sides, layers and order of ports by
interface.

The smaller die raises the starting utilization from the specification's 54%
to 66.2%, because the macros and standard cells are those of release 3.0.
That departure is the purpose of this release. Every other target of the
specification stands. The release has its own LEF and pin positions, so it
is not a drop-in for release 3.0's outline. Releases 1.0 to 3.0 are not
changed and rebuild byte for byte. The sign-off configuration is
``sddmm_engine_256_compact`` (``signoff/sddmm_engine_256_compact.toml``),
which includes the locked limits with a die goal of at most 26,900 um2.

2 Outline
=========

2.1 Area budget
---------------

The figures below come from the floorplan of the chosen outline. The core
stands 1.08 um inside the die on every side, as released.

========================================= ==================== ====================
Figure                                    Release 3.0          Release 4.0
========================================= ==================== ====================
Core width x height                       207.954 x 148.500 um 188.244 x 134.460 um
Core rows x sites                         550 x 3,851          498 x 3,486
Die width x height                        210.114 x 150.660 um 190.404 x 136.620 um
Die area                                  31,655.8 um2         26,013.0 um2
Macros                                    11,581.6 um2         11,581.6 um2
Standard cells with scan flops            4,996.1 um2          4,996.1 um2
Taps                                      98.2 um2             67.8 um2
Spare cells                               151.7 um2 (71)       103.1 um2 (47)
Start utilization                         54.5%                66.2%
Final utilization                         57.4%                69.6%
========================================= ==================== ====================

The flow caps final utilization at 70%. Release 3.0 grew by about 900 um2
from its floorplan to its final layout, so a core below about 25,300 um2 has
no room for repair. The outline of 498 rows and 3,486 sites is the smallest
in whole rows and sites at 1.4:1 above that bound. Its final layout uses
17,626 um2, 69.6% of the core.

2.2 Starting utilization
------------------------

The start of 66.2% is fixed from the recorded outline and is a setting of the
compact flow (``utilization`` in ``flow/compact_256.tcl``). The floorplan and
utilization checks hold the layout to it within 1.5 points, and to the 70%
final cap, and never read their target from the layout that they judge.

2.3 Trial outlines
------------------

The arrangement and size were chosen by trial global routes of the same
netlist at 26,844 um2 (506 rows) and at 26,013 um2 (498 rows), judged on
overflow, setup at SS, hold at FF, the ``src_*`` and ``axi_*`` input paths,
and the final utilization estimate. The trials, their figures and the full
passes of both sizes stand in the run record "Release 4.0: trial outlines of
the compact derivative".

3 Floorplan
===========

3.1 Banks and channels
----------------------

The four banks stand flush with the north edge in two pairs, each pair's pin
edges facing a 20 um channel, as in release 3.0. They reach 187 um, which
leaves 1.2 um at the north-east corner of the 188.24 um core. That strip is
under the 14 um shortest row, holds no rows and counts as blocked. Channels of
16 to 19 um were not tried. Even at 16 um the strip would be 9.2 um, still
under the shortest row, and every trial's remaining overflow lay at a bank
pin edge, which narrower channels would crowd further.

The band south of the banks is 48.5 um deep with the halo, against 62.5 um in
release 3.0. The banks obstruct M1 to M4 only, so signals cross them on M5 to
M7.

3.2 Placement by data flow
--------------------------

The units keep release 3.0's order along the data flow. The boxes below are
given from the core's lower left corner and guide the first, wire-length part
of global placement.

================================== ============================== ==============================
Unit                               Box (um)                       Note
================================== ============================== ==============================
Lanes, eight side by side          x 48 to 142, y 30 to 41        above the replay queue's halo
Adder tree and score FIFO          x 50 to 188.24, y 0 to 22      runs east to the score pins
Bank select and half register      8 um under each channel mouth  held to the end
Source-row skid buffer             x 142 to 188.24, y 22 to 48.4  top of the band under bank 3
Lookup, miss entries, edge input   x 0 to 48, y 0 to 48.4         by the tag macros
and replay queue
================================== ============================== ==============================

The source-row skid buffer stands at the top of the band under bank 3. The
trial with it in the channel between banks 2 and 3 overflowed more, with no
better input timing.

3.3 Pins
--------

Pin sides, layers and the order by interface are those of release 3.0. The
spans follow the new edges, as placed in the final layout (um from the die's
lower left).

================ ======= ===== ===================== ===============================================
Group            Pins    Layer Span                  Rule
================ ======= ===== ===================== ===============================================
AXI              309     M5    north, x 34.4 to 64.0 between the bank channels
Source row       258     M5    north, x 126.4 to     within 64 um of the north-east corner
                               152.9
Edge stream      66      M4    west, y 14.7 to 41.1  below the banks
Score stream     66      M4    east, y 12.5 to 27.5  whole edge
clk, rst_n       2       M5    south, x 76.2 to 76.8 40% to 60% of the edge, at the clock root
Register port    94      M5    south, x 0.8 to 98.2  whole edge
and scan
================ ======= ===== ===================== ===============================================

The source row pins may spread over 64 um from the north-east corner, over
the channel between banks 2 and 3 and over bank 3, and the pin placer puts
them over the channel, where every layer is free. Held to release 3.0's 44 um,
all over bank 3, their jogs at the bank's corner overflowed the global route.

4 Clocking
==========

The clock tree, the root gates and the gated-branch balancing are those of
release 3.0. The register skew bound is derived again from the miss path on
this floorplan. With ideal clocks the paths from the tag macros leave 85 ps at
SS on the final layout (``make compact-paths PATH_STAGE=final PATH_IDEAL=1``),
more than the 64 ps that the miss path's budget leaves ("Design Specification
of the 256-line derivative", section 6), so the bound stays 64 ps. The root gate lead of 570 ps and the
port register bound of 5% of the period stay as released.

5 Power grid
============

The grid keeps release 3.0's M1 and M2 rails, M5 straps 0.12 um wide at a
5.4 um pitch over the core and the SRAMs, and M8 straps 1.6 um wide at an
8 um pitch. Two things change, as listed below.

================================== ====================== ======================
Item                               Release 3.0            Release 4.0
================================== ====================== ======================
M9 straps, the block's supply pins 1.6 um at 24 um pitch  1.6 um at 12 um pitch
M5 over the tag macros             core straps, 5.4 um    own straps, 2.7 um
Static drop VDD / VSS              2.81% / 2.77%          1.68% / 1.64%
================================== ====================== ======================

The macros draw an estimated 27.5 mW and the cells about 15 mW on a die
17.8% smaller, but the worst drop does not follow the die. It lies at the
two tag macros, whose M4 supply pins met only two M5 straps of each net, and
it was 2.81% on both outlines tried, as in release 3.0. Straps of their own
at half the pitch share the current among more via stacks to M8, and the
denser M9 straps shorten the path above. Signal tracks change only over the
two tag macros. The derivation, with the estimated drop of each grid tried,
stands in the run record "Release 4.0: power grid of the compact derivative".

6 Spare cells
=============

Spare clusters follow release 3.0's method. The budget of a one-gate fix is
the 64 ps of section 4, so the reach radius stays (64 - 28.4) / 1.93 = 18.4 um
and the clusters are laid at 18 um, and 12.7 um in the control strip. The
smaller band gives 47 clusters of 14 cells.

7 Build and checks
==================

The compact flow runs in its own build folder with its own settings
(``flow/compact_256.tcl``) and make targets (``make compact-final``,
``make signoff-compact``), from a copy of release 3.0's patched sources that
``make compact-sources`` compares byte for byte. Every check of release 3.0
applies, with the compact targets: the die goal, the fixed start, the final
cap and the new pin spans in the floorplan check, the skew bound of section 4
and the reach radius of section 6. The hand-off views add Liberty models of
the shift mode at SS and FF, in which ``scan_en`` has setup and hold arcs.

8 Targets
=========

Every target of the specification applies at 943 ps, except the starting
utilization.

=========================== ==================================================
Target                      Value
=========================== ==================================================
Die                         at most 26,900 um2 (locked goal), 1.4:1
Utilization                 66.2% at the floorplan (fixed), at most 70% final
Setup, hold                 both modes at SS, hold at every corner, 5% OCV,
                            28 and 8 ps uncertainty, the port budgets
Register skew               at most 64 ps
Rate on hits                8.0 cycles per edge
Static IR drop              within 3% per rail
SLVT cells                  at most 25%
Idle and partial-load power at most 12% and 40% of full load
Pins and layers             released sides, signals M1 to M7, power M8, M9
DRC, LVS                    clean
=========================== ==================================================
