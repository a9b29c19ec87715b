.. ============================================================================
.. power_recovery.rst        release 4.1's recovery measures, run by run
.. ============================================================================

=======================================
Release 4.1: full-load power recovery
=======================================

1 Runs
======

Every run took release 4.0's placement whole (``make compact-power-final``,
``PLACED_FROM`` the compact flow) and changed only the clock step, the ECO
step and the settings of ``flow/compact_256_power.tcl``. Each was judged on
its routed, extracted final layout by the power check with release 4.0's
results as reference (``make compact-power-check-power``, TT, full-load
window of the workload run) and by the clock check (``make
compact-power-check-clocks``, register skew at SS against 64 ps). The
working trees ran after commit 423f23a, the last one as committed in
75b23db. Release 4.0's own figure is 14.495 mW, so the bar is 13.045 mW.

=== ==================================================================== ======== ======= ========= ==========================
Run Change from the run before                                           TT mW    Saving  Skew SS   Ideal slack, strip / miss
=== ==================================================================== ======== ======= ========= ==========================
1   Spare clusters' own clock nets unbuffered, leaves at the smallest    13.849   4.5%    not run   not run
    size inside the gated registers' range, datapath recovery at 30 ps
    (clock step) and 20 ps (ECO step)
2   Every buffer that drives registers, branch buffers included, within  13.426   7.4%    63 ps     not run
    -14 to +8 ps of the mean; spare-only feeds at the smallest size
3   Every clock buffer from the root down; a branch of many registers    13.148   9.3%    61 ps     not run
    judged by its earliest and latest
4   RVT twins ahead of LVT in the sizes; ECO margin 15 ps                13.105   9.6%    over 64   not run
5   A span of 24.5 ps over every register and SRAM clock pin in place    13.138   9.4%    62 ps     44.4 / 77.1 ps (fails)
    of a window about a moving mean
6   Control strip paths made faster with ideal clocks in the ECO step    dropped  none    not run   setup -40.2 ps
7   Control strip's logic held from the clock step to the end of the     13.186   9.0%    62 ps     82.6 / 95.2 ps
    ECO step
=== ==================================================================== ======== ======= ========= ==========================

Run 7 is release 4.1. It misses the 10% by 0.141 mW at TT and passes at SS
(10.842 against 12.010 mW) and FF (17.109 against 18.905 mW).

2 Causes and fixes
==================

Run 1 removed the 31 BUFx16f and BUFx12f that the tree builder put on the
control clusters' own clock nets, each driving two spare flops and the
input of the cluster's spare clock buffer, and sized each leaf buffer to the
smallest of BUFx6f to BUFx24 that kept its registers inside the arrival
range of the registers behind gates. The spare clock buffers fell by
0.33 mW, the leaves by 0.17 mW, and the datapath by 0.13 mW.

Runs 2 and 3 took the rule to the branch buffers behind the gates, which
release 4.0's gated-branch balancing takes up to BUFx24, and then to every
buffer of the tree from the root down (415.6 um of buffer width to
252.5 um at the clock step). Buffers whose branch holds only spare cells
take the smallest size that keeps their slew under 60 ps at SS. The clock
buffers' internal power fell from 1.21 to 0.53 mW.

Run 4's RVT twins saved another 0.04 mW but left the skew at 64 ps. The
window was centred on the mean at each pass, and as every smaller buffer
moves the mean later, the late registers (``u_fill_path.write_address``,
304.2 ps in the flow's view) moved away from the early bank 2 SRAM
(276.8 ps), whose clock pin the rule did not see. Run 5 bounds the spread
of all register and SRAM clock pins instead, at 24.5 ps, under release
4.0's 24.8 ps in the flow's view (59 ps of register skew in the clock
check). Skew came back to 62 ps.

Run 5's paths into the control strip, however, left 44.4 ps with ideal
clocks (``u_csr.counter[64]`` to ``counter[95]``, 86.4 ps in release 4.0),
although the recovery never touches them. At the clock step they left
82.8 ps. The flow's repair at global route sizes every cell for slack and
area by propagated slack, and with the new clock arrivals it slowed five
cells of that path from SLVT. Run 6 made the cells of every strip path under
70 ps faster, with ideal clocks, in the ECO step. The larger cells loaded
their drivers, the strip fell to -33.8 ps and setup to -40.2 ps, and the
run was dropped. Run 7 holds the logic of every path into or out of the
control strip (14,766 cells) from the clock step, where they leave 82.8 ps,
through global route and the ECO step's repair, and frees them once the ECO
is routed. The strip keeps 82.6 ps and the miss path 95.2 ps on the final
layout. The held cells include the adder tree's, whose registers stand in
the strip, so the saving that the repair had made there (0.05 mW) is given
back.

3 Where the rest lies
=====================

The breakdown of run 7 against release 4.0 (``make compact-power-breakdown``)
is given below in mW.

=============================== ======= ======= =======
Class                           4.0     4.1     Change
=============================== ======= ======= =======
Clock buffers and their nets    2.570   1.828   -0.742
Clock gates                     0.159   0.125   -0.034
Flop clock pins                 2.736   2.724   -0.012
Flops, the rest                 2.560   2.539   -0.021
Logic of the lanes and tree     4.644   4.634   -0.010
Other logic                     0.501   0.502   +0.001
Spare clock buffers             1.076   0.573   -0.503
Spare gates, flops and logic    0.247   0.267   +0.020
Total                           14.495  13.186  -1.308
=============================== ======= ======= =======

What the layout can still change is small. The clock buffers' internal
power is down to 0.53 mW, and their switching power (1.29 mW) is the nets'
wire and pin load. Of the spare clusters' 0.84 mW, 0.46 mW is in cells the
clusters fix. The datapath is at its smallest sizes, and the lanes' 2.7 mW
of switching is set by the wires and the loads' pins. The skew bound
(62 of 64 ps) and the control strip's floor (64 ps with ideal clocks) hold
the rest of the clock and the tree. Three different attempts (runs 3, 5
and 7, each on the breakdown's largest remaining line) missed 10%, so the
miss stands in ``signoff/pending`` with run 7's figure.
