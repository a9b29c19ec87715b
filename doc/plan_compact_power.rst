.. ============================================================================
.. plan_compact_power.rst        release 4.1's power recovery plan
.. ============================================================================

==========================================================================
sddmm_engine release 4.1: Design Specification of the power recovery
==========================================================================

1 Design
========

Release 4.1 is release 4.0 (the 256-line derivative on the compact die of
26,013.0 um2, "Design Specification of the compact derivative") with less
standard-cell power at full load. The accelerator runs most of its 32
engines at full load during a graph layer, so its power budget follows the
full-load figure. Release 4.1 keeps 4.0's sources byte for byte, its die,
rows, pins, macro placement, power grid, taps, spare clusters, unit guides
and placement settings, and takes 4.0's placed database whole. It changes
the clock step and the ECO step only, so its LEF abstract equals 4.0's and
it drops into 4.0's place. Its netlist, Liberty, SPEF and GDS change.

The target is full-load standard-cell power at TT of at most 90% of 4.0's,
measured by the same power check on the same windows, and no more than
4.0's at SS and FF. Every other target of release 4.0 stands (section 7).

2 Where the power goes
======================

Release 4.0's layout before the repairs drew 14.495 mW of cell power at TT
in the full-load window of the workload run ("Release 4.1: breakdown of release 4.0's full-load
power"). The clock network takes 6.8 mW of it: 2.57 mW in tree buffers and
their nets, 2.74 mW at the 7,595 flops' clock pins, and 1.29 mW in the
spare clusters' clocking, although no spare is in use. The lanes' and
tree's logic takes 4.64 mW, mostly switching, and the flops' data activity
2.56 mW. Four measures follow from that table.

3 Measures
==========

3.1 Spare clusters' clock nets
------------------------------

The tree builder puts a buffer on every clock net, including each control
cluster's own net from its gate to two spare flops and the input of its
spare clock buffer. Those 31 buffers (BUFx16f and BUFx12f) come off after
the tree is built, and the loads go back on the cluster's net, which keeps
its name (``clock_unbuffered_nets``). Tree buffers whose branch feeds only
spare cells take the smallest size that keeps the slew at their loads
under 60 ps at SS, well inside sign-off's 60 ps bar at TT.

3.2 Clock buffer sizes
----------------------

Release 4.0 sizes each leaf towards the clock's mean, up to BUFx24, at the
clock step and again in the ECO step. Release 4.1 replaces that rule at
both steps. Every clock buffer of ``clk``, from the root down, takes the
smallest size, RVT before LVT, that keeps every register and SRAM clock pin
below it within a span of 24.5 ps of the earliest and of the latest such
pin, and keeps the slew at its loads under 60 ps at SS. A buffer that no
size keeps inside takes the size that leaves it least outside. The rule
runs in two passes, since a buffer's size moves the pins below it.

The span is taken from release 4.0's final layout, where the same pins
spread over 24.8 ps in the flow's view (both corners, late arrivals) and
the clock check gave 59 ps of register skew at SS against the bound of
64 ps. Bounding the spread, rather than a window about the mean, keeps the
skew where it was, because every smaller buffer moves the mean later. A
window of -14 to +8 ps about the mean at each pass let the latest
registers drift 3 ps further and gave a skew over 64 ps.

3.3 Datapath
------------

Cells whose every path starts and ends in the lanes, the adder tree, the
source buffer or the bank reads take a smaller size or a slower flavour
(RVT before LVT before SLVT) while every path through them and their
drivers keeps a margin of setup slack, most slack first. The margin is
30 ps after the clock tree, the flow's setup repair margin, because two
placements of one netlist differed by 26 ps, and 15 ps in the ECO step on
the extracted routed database, where sign-off read 6 ps more slack than the
flow in release 4.0. Swaps on the worst path go back until setup is at
least the margin. Hold at FF is repaired after each step. Scan flops take
a smaller scan flop (SDFHx1 for SDFHx2) on the same terms.

3.4 Control strip
-----------------

The register skew bound of 64 ps and the spares' reach of 18 um (12.7 um in
the control strip) rest on the miss path and the control strip keeping
64 ps of setup slack with ideal clocks. The recovery leaves every cell on a
path into or out of a register or macro of the control strip alone. The
flow's own repair at global route and in the ECO step still sizes cells by
propagated slack, and with release 4.1's clock arrivals it took the counter
paths of the register block from 86.4 to 44.4 ps with ideal clocks. The
logic of those paths (14,766 cells) is therefore held from the clock step,
where it leaves 82.8 ps, to the end of the ECO step. On the final layout
the control strip keeps 77.2 ps and the miss path 81.2 ps with ideal
clocks, so the skew bound and the reach radius stand without being derived
again.

4 Not acted on
==============

The spare clusters' own cells draw 0.46 mW: each control cluster's spare
clock buffer, whose input hangs on the cluster's clock, and the spare gates
and flops, whose gates are enabled from the start. Changing that would
change the floorplan's spare cells, which release 4.1 keeps. The flops'
clock pins (2.72 mW) and data activity (2.54 mW) follow from the RTL and
the workload. Holding the lanes' and tree's stage registers while their
stage carries no valid data is a finding for a later release, bounded by
the 2.07 mW of clock pins on the lanes' branch.

5 Sign-off power goal
=====================

Sign-off's ``power_mw`` is the mean over the whole workload run unless a
window is set, and it holds the SRAMs' estimates and their Liberty power.
The configuration ``signoff/sddmm_engine_256_compact_power.toml`` sets the
window to the full-load window that the workload run prints
(``full_start_ns`` to ``full_end_ns``) and puts a goal on
``power_mw - macro_power_mw``. The same file run on release 4.0's final
layout (``layout = "build/compact/flow"``) gave ``power_mw`` 52.028 mW and
``macro_power_mw`` 37.592 mW, 14.436 mW of cells, so the goal is at most
0.9 x 14.436 = 12.992 mW.

The project's power check measures both releases with the same script,
windows and activity. It fails above 90% of release 4.0's full-load figure
at TT (0.9 x 14.548 = 13.093 mW) and above 4.0's figure at SS (12.014 mW)
and FF (18.978 mW), each bar with a fault case. Glitch power is in neither
figure, since the activity comes from a simulation without cell delays, and
no saving is claimed from it.

6 Build and checks
==================

Release 4.1 is built by ``compact/power.mk`` in its own folder, from release
4.0's synthesis, floorplan and placement taken whole (``PLACED_FROM``), with
the settings of ``flow/compact_256.tcl`` followed by
``flow/compact_256_power.tcl``. ``make compact-power-settings`` fails if a
setting that a step through global placement reads differs from 4.0's, and
is part of CI with a fault case, so the compact lane's proof, floorplan check
and early sign-off cover 4.1's placed netlist. ``make signoff-compact-power``
runs the sign-off and every own check of release 4.0, the ideal-clock slack
of the miss path and the control strip, the views with 4.0's view checks,
the comparison of the LEF with 4.0's and the power breakdown.

7 Targets
=========

The targets of release 4.1 are listed below.

=========================== ===================================================
Target                      Value
=========================== ===================================================
Full-load cell power        at most 13.093 mW at TT, 12.014 mW at SS and
                            18.978 mW at FF (power check); at most 12.992 mW
                            (sign-off goal)
Sign-off                    SIGNOFF PASS in both modes at every corner
Register skew               at most 64 ps at SS and FF
Ideal-clock slack           at least 64 ps on the miss path and the control
                            strip
IR drop                     within 3% per rail
Idle and partial power      at most 12% and 40% of the new full load at TT
Utilization                 start 66.2%, final at most 70%
SLVT share                  at most 25%
Rate, mutants, coverage     8.000 cycles per edge, as release 4.0
LEF                         equal to release 4.0's
=========================== ===================================================
