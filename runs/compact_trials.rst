.. ============================================================================
.. compact_trials.rst        compact derivative's trial outlines
.. ============================================================================

=====================================================
Release 4.0: trial outlines of the compact derivative
=====================================================

1 Runs
======

Each trial takes release 3.0's netlist through synthesis, floorplan, spare
clusters, placement, the clock tree and global route in a folder of its own,
with the compact settings edited by the trial's script (``make compact-trial
TRIAL=NAME``, scripts in ``compact/trials``). Paths by group come from ``make
compact-paths TRIAL=NAME PATH_STAGE=groute``. The trials ran on the working
tree after commit 33c9f09 at two sizes, 506 rows by 3,542 sites (26,843.9
um2) and 498 rows by 3,486 sites (26,013.0 um2).

The overflow column counts gcell edges over the derated capacity in the
congestion report. Global route completed in every trial, with no edge over
the real capacity. Setup is at SS and hold at FF after repair at global
route. The start counts standard cells, scan flops, taps, spares and macros
at the floorplan. The final estimate adds release 3.0's growth of 900 um2.

====================== ======== ======== ======== ======= ========== ========== ======= ==========
Trial                  Die um2  Overflow Setup ps Hold ps src\_* ps  axi\_* ps  Start   Final est.
====================== ======== ======== ======== ======= ========== ========== ======= ==========
skid_band_26900        26,844   47       +59.2    +8.7    +133.0     +94.4      64.2%   67.6%
skid_channel_26900     26,844   46       +39.5    +10.4   +125.3     +72.3      64.2%   67.6%
pins_wide_26900        26,844   24       +51.4    +7.9    +105.6     +99.2      64.2%   67.6%
pins_wide_strip_26900  26,844   26       +43.4    +8.6    +138.3     +82.6      64.2%   67.6%
skid_band_26000        26,013   27       +40.6    +9.2    +66.0      +57.5      66.2%   69.7%
skid_channel_26000     26,013   46       +39.7    +7.1    +113.5     +97.6      66.2%   69.7%
pins_wide_26000        26,013   23       +42.3    +7.2    +121.7     +85.9      66.2%   69.7%
====================== ======== ======== ======== ======= ========== ========== ======= ==========

2 Congestion
============

Every listed edge is horizontal. With the source row pins held to 44 um from
the north-east corner, all over bank 3, 12 to 15 edges sat at the bank's
north-west corner (x 150 to 153 um, y 127 to 139 um), where the pins jog west
on the few horizontal tracks over the bank. Allowed 64 um, the pin placer
puts all 258 over the channel between banks 2 and 3 (x 126.4 to 152.9 um),
where every layer is free, and those edges are gone at both sizes.

The rest lie under bank 2's south-east corner and the mouth of the channel
between banks 2 and 3 (x 104 to 130 um, y 49 to 71 um). They carry the read
data of banks 2 and 3 west to the four-to-one bank select, which stands at
the top of the band between the two mouths, partly over the bank, where only
M6 runs horizontally and the grid's M5 to M8 vias take some of it. A soft
blockage along the top of the band (pins_wide_strip_26900) only moved them
west and cost 8 ps of setup, so it was dropped. In the channel arrangement
the skid buffer fills the channel that the banks' read data and the source
row both need, and the overflow stays at 46.

3 Full passes
=============

pins_wide at both sizes was taken through detailed route, the ECO step and
the final step, and the sign-off command's IR check ran on each final
layout.

======================== ============ ============ =========== ============ =============
Outline                  Route        Setup SS ps  Hold FF ps  Final util.  IR VDD / VSS
                         violations
======================== ============ ============ =========== ============ =============
506 rows, 26,843.9 um2   0            +56.5        +9.4        67.6%        2.81% / 2.77%
498 rows, 26,013.0 um2   0            +52.7        +10.6       69.6%        2.81% / 2.77%
======================== ============ ============ =========== ============ =============

4 Choice
========

The 498-row outline of 26,013.0 um2 is kept. It is the smallest in whole rows
and sites at 1.4:1 whose final utilization stays under the flow's 70% cap,
and it closed at global route and in the full pass. Its estimate (69.7%)
leaves 0.3 points, and the full pass used 69.6%, so a closure step may add at
most about 100 um2 of cells. The starting utilization of the release is fixed
at 66.2% from this outline.

5 What was not checked
======================

The trials were judged at global route. Only pins_wide went through detailed
routing. The IR figures come from the sign-off command's check on the two
full passes, because it reads routed wires; no trial at global route has an
IR figure of its own.
