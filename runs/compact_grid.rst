.. ============================================================================
.. compact_grid.rst        compact derivative's power grid
.. ============================================================================

==================================================
Release 4.0: power grid of the compact derivative
==================================================

1 Cause
=======

With release 3.0's grid, the full passes of both trial outlines gave the
same static drop as release 3.0 at sign-off (``signoff run ... --only ir``):
2.81% on VDD and 2.77% on VSS, 19.7 and 19.4 mV at the supply pins of tag
macro 1. The drop does not follow the die. Each tag macro draws about
4.0 mW as sign-off counts it (its Liberty power plus the 1.0 mW estimate) on
14.63 x 6 um, and its M4 supply pins meet only two M5 straps of each net at
the 5.4 um pitch. Each of those straps reaches M8 through one via stack of
at most seven rows of cuts, which carries about 1.3 mA, and most of the drop
lies there rather than on M8 or M9.

2 Estimates
===========

The grids were compared on the global-routed trial layouts with ``make
compact-ir``, which runs the layout tool's own grid analysis at TT with the
power check's workload activity and the macros' estimates, fed at every node
of the M9 straps. On release 3.0's final layout it read 22.49 and 21.34 mV
where sign-off read 19.67 and 19.41 mV, so its figures are scaled by 0.875
(VDD) and 0.910 (VSS). Each grid was built again on the trial's database,
and "stacks" counts the M5 to M8 via stacks, each of which takes M6 and M7
tracks (1,224 in the released grid).

================================================ ======== ======== =====================================
Grid (trial of 506 rows; 498 rows within 0.01)   VDD      VSS      Signal routing cost
================================================ ======== ======== =====================================
Released: M5 5.4 um, M8 8 um, M9 24 um           2.81%    2.77%    none
M8 pitch 6 um                                    2.54%    2.55%    1,584 stacks
M9 pitch 16 um                                   2.61%    2.57%    none
M9 pitch 12 um                                   2.59%    2.54%    none
M9 straps 3.2 um wide                            2.75%    2.74%    none
M8 6 um and M9 12 um                             2.34%    2.35%    1,584 stacks
M5 straps 0.216 um wide over the whole core      1.56%    1.59%    M5 use from 5.1% to 9.2%
Tag macros' own M5 straps at 2.7 um              1.86%    1.76%    16 more stacks, over two macros
Tag macros' own M5 straps at 2.7 um, M9 12 um    1.53%    1.36%    16 more stacks, over two macros
================================================ ======== ======== =====================================

3 Fix
=====

The tag macros get a grid of their own with M5 straps 0.12 um wide at a
2.7 um pitch and its own M5 to M8 vias (``tag_m5_strap`` in the compact
settings), and the M9 straps stand at 12 um instead of 24 um. The signal
layers change only over the two tag macros. The tag grid's halo is 0.1 um,
because at the macros' 2 um halo the M2 rail beside them lost its vias.
Releases 1.0 to 3.0 keep their grid, since the setting is the compact
release's alone.

Sign-off's ir check on the final layout of the grid's trial (the committed
settings of ec83853 in a folder of their own):

============= ============================= =============================
Rail          Released grid                 Compact grid
============= ============================= =============================
VDD           2.81% (19.7 mV at u_tag1)     1.68% (11.8 mV at u_tag1)
VSS           2.77% (19.4 mV at u_tag1)     1.64% (11.5 mV at u_tag0)
============= ============================= =============================

The same run passed slack (setup +58.9 ps at SS, hold +8.6 ps at FF), grid,
routing, macros and drc.

4 What was not checked
======================

The estimate runs about 10% high against sign-off on release 3.0, perhaps
because it takes only the full-load window of the workload, which was not
proved. Only the chosen grid was routed. The macro powers are estimates,
because the SRAM views are typical only.
