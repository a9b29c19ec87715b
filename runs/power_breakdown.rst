.. ============================================================================
.. power_breakdown.rst        release 4.0's full-load power by class
.. ============================================================================

=======================================================
Release 4.1: breakdown of release 4.0's full-load power
=======================================================

1 Run
=====

The breakdown reads release 4.0's final layout (commit ec83853, rebuilt byte
for byte by the working tree after 423f23a) with its extracted parasitics and
the full-load dump of its last power check (``make compact-check-power``,
window 3,313.2 to 20,453.2 ns of the workload run, 99.2% of pins
annotated), at TT. ``scripts/power_breakdown.tcl`` finds the clock network
from the clock ports through buffers, inverters and clock gates, the branch
of each clock cell from the root gate above it, the unit of each cell from
its name or, for a cell that synthesis named, from the first named cell it
drives, and each register's clock pin share of its internal power, with
every other pin's activity set to zero. ``scripts/power_breakdown.py``
tabulates the classes and fails unless they add up to the power check's
figure (``make compact-power-breakdown``). The classes add up to 14.495 mW,
the power check's full-load figure.

2 Classes
=========

The table gives release 4.0's cell power in mW by class. A clock buffer's
switching power is that of the net it drives, flop clock pins included.

=============================== ========= ========= ======= ======= =====
Class                           Internal  Switching Leakage Total   Share
=============================== ========= ========= ======= ======= =====
Clock buffers and their nets    1.209     1.358     0.003   2.570   17.7%
Clock gates                     0.089     0.070     0.000   0.159   1.1%
Flop clock pins                 2.736     0.000     0.000   2.736   18.9%
Flops, the rest                 1.733     0.824     0.003   2.560   17.7%
Logic of the lanes and tree     1.926     2.697     0.020   4.644   32.0%
Logic of the bank array         0.056     0.168     0.001   0.225   1.6%
Logic of the other units        0.126     0.136     0.014   0.276   1.9%
Spare clock buffers             0.752     0.324     0.000   1.076   7.4%
Spare clock gates               0.059     0.058     0.000   0.118   0.8%
Spare flops                     0.123     0.000     0.000   0.123   0.8%
Spare logic                     0.002     0.001     0.003   0.006   0.0%
Total                           8.812     5.638     0.045   14.495  100%
=============================== ========= ========= ======= ======= =====

The clock network of ``clk`` by branch is given below in mW (buffers with
their nets, gates, flop clock pins).

=========== ======= ===== ========== =====
Branch      Buffers Gates Clock pins Total
=========== ======= ===== ========== =====
Lanes       1.483   0.110 2.071      3.664
Miss        0.158   0.008 0.162      0.328
Ungated     0.870   0.037 0.494      1.401
Banks 0-3   0.050   0.004 0.000      0.055
Spares      1.076   0.118 0.099      1.293
=========== ======= ===== ========== =====

3 Reading
=========

The clock network takes 6.8 mW of the 14.5 mW. Its buffers draw 1.2 mW of
internal power, most of it in leaves and branch buffers that the clock step
and the ECO step size towards the clock's mean up to BUFx24 (18 BUFx24 and
32 BUFx16f on the lanes' branch alone). The spare clusters cost 1.29 mW
although no spare is in use: the tree builder put a BUFx16f or BUFx12f on
each cluster's own clock net (44 buffers, about 0.47 mW), and 47 tree
buffers up to BUFx12f feed only spare gates, mostly across the control strip
on the miss branch (about 0.39 mW). The spare clock buffer of each control
cluster (a BUFx16f on the cluster's clock, output open) draws 0.22 mW, and
the spare gates and flops 0.24 mW; those cells are part of the clusters,
which release 4.1 keeps.

The datapath's logic is 12,973 synthesized cells and about 1,400 repair
buffers of the lanes and the tree, nearly all of them the smallest size of
their function and 64% RVT. Downsizing and slower flavours can reach its
internal power (1.9 mW) but hardly its switching power (2.7 mW), which the
wires and the loads' pins set. The flops' clock pins (2.74 mW on 7,595
flops, all but 188 of them SDFHx1 RVT) and their data activity (2.56 mW)
follow from the RTL and the workload.

4 Measures
==========

Each measure of release 4.1 acts on the lines below, with the saving
expected from this table.

====================================== ====================================== ============
Measure                                Lines                                  Expected
====================================== ====================================== ============
No tree buffers on the spare clusters' Spare clock buffers                    0.4 mW
own clock nets
Smallest clock buffers within the      Clock buffers and their nets (internal 0.5 mW
spread of 4.0's registers              1.21 mW)
Smallest feeds of spare-only branches  Spare clock buffers                    0.2 mW
Smaller and slower datapath cells      Logic of the lanes and tree, bank      0.1 to 0.2 mW
                                       array
Smaller scan flops                     Flops (17 SDFHx2, 171 LVT and SLVT)    under 0.02 mW
====================================== ====================================== ============

Two savings lie outside release 4.1's reach and are recorded for a later
release. The spare clusters' clock buffers, gates and flops (0.46 mW, 3.2%)
would need the floorplan's spare cells to change, for example the spare
clock buffer's input tied rather than on the cluster's clock, and the flops'
clock pins and data activity (5.3 mW) only the RTL can reduce, for example
by holding the lanes' and tree's stage registers when their stage carries no
valid data.
