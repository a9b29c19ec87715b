.. ============================================================================
.. clock_figures.rst        clock check split into skew, lead and port figures
.. ============================================================================

======================================
Clock figures by kind and their limits
======================================

1 Cause
=======

The project's clock check (``make check-clocks``) printed one skew figure for
``clk`` on the final layout of commit 4fc7fe1, at SS with extracted
parasitics::

    CLOCKS PASS: clk insertion 215 to 290 ps, skew 234 ps, root gate to leaf 245 ps;
    reg_clk insertion 52 to 66 ps, skew 7 ps (final layout, SS, extracted parasitics)

The skew was OpenSTA's worst setup skew less the uncertainty, and its pair
was the lanes gate's enable flop against the gate's own clock pin::

    Clock clk
     272.26 source latency u_clock_root.lanes_enable$_SDFF_PP1_/CLK ^
     -31.14 target latency u_clock_root.u_lanes_gate.u_cell/CLK ^
      28.00 clock uncertainty
      -7.17 CRPR
    --------------
     261.95 setup skew

The figure was therefore the root gate's lead over its enable flop, not a
skew between registers. The enable flops stand beside the root gates, but
the tree builder balanced their clock pins with the leaves (272 ps at SS),
while the gates' clock pins see the edge at 39 to 152 ps. The lead thus falls
on the path from each enable flop to its gate, not on the enable logic. The
limit of 300 ps had been taken from the plan's skew allowance in the enable
budget rather than derived, and the plan's lead of 330 to 370 ps was an
estimate made before the tree was built.

2 Fix
=====

The check now reports three figures for each clock, at SS and at FF, and
holds each to a target derived in the specification (section 5.1, Clock tree
targets).

- Register skew is OpenSTA's worst setup skew after every clock gate's
  enable pin has been disconnected in the timing session, so that only pairs
  of registers and SRAMs joined by a data path remain. The enable flops stay
  in as ordinary registers.
- Root gate lead is the late arrival at the last leaf behind each root gate
  less the late arrival at the gate's clock pin. The lead over the enable
  flop and the setup slack into the gate and into the flop are printed
  beside it.
- Port registers are found by tracing each port through combinational cells
  to the first or last register (``clk`` and ``reg_clk`` excluded, and
  ``scan_en``, which is constant in the functional mode). Each is compared
  with the mean arrival at all registers of its clock, taken halfway between
  the early and the late arrival.

The limits are make variables in ``scripts/checks.mk``, listed below with
their derivation.

===================== ================== =========================================
Variable              Value              Derivation
===================== ================== =========================================
CLOCK_SKEW_MAX        clk=90             870 ps less the miss path's 780 ps
CLOCK_LEAD_MAX        clk=570            870 ps less the enable logic's 300 ps
CLOCK_PORT_SKEW_MAX   clk=47 reg_clk=500 5% of the period
CLOCK_CORNERS         SS FF              the setup corner and the hold corner
===================== ================== =========================================

3 Results
=========

The figures below come from ``make check-clocks`` with this change, run on
the DEF and SPEF of the final layout of commit 4fc7fe1. The two corners ran
side by side in 73 s. The verdict was::

    CLOCKS PASS: SS clk register skew 60 ps, root gate lead 123 to 245 ps, port registers
    within 11 ps of the mean; reg_clk register skew 7 ps, port registers within 1 ps of the
    mean; FF clk register skew 36 ps, root gate lead 70 to 141 ps, port registers within
    10 ps of the mean; reg_clk register skew 4 ps, port registers within 1 ps of the mean
    (final layout, extracted parasitics)

The old and new figures of ``clk`` at SS are compared below.

======================== =============================== ===============================
Figure                   Before                          After
======================== =============================== ===============================
Skew                     234 ps, limit 300               not reported
Register skew            not reported                    59.7 ps, limit 90
Root gate lead           245 ps at most, limit 370       122.6 to 245.4 ps, limit 570
Port register offset     not reported                    +10.5 ps, limit 47
Corners                  SS                              SS and FF
======================== =============================== ===============================

The worst register pair at SS is the tag macro's clock pin (290.25 ps) and
``u_miss_ctrl.ar_pending[1]`` (219.95 ps early), which lies on the miss path.
At FF it is the compute reset synchronizer against
``u_lane_array.write_pointer[0]``. The per-clock figures are listed below.

======= ======== ====== ================ ============== ================ ==============
Corner  Clock    Sinks  Insertion (ps)   Register skew  Port registers   Port offset
======= ======== ====== ================ ============== ================ ==============
SS      clk      7158   214.5 to 290.2   59.7 ps        2907             +10.5 ps
SS      reg_clk  82     51.7 to 65.9     6.9 ps         78               -1.1 ps
FF      clk      7158   124.9 to 168.0   36.0 ps        2907             +10.1 ps
FF      reg_clk  82     30.3 to 38.6     4.4 ps         78               -1.3 ps
======= ======== ====== ================ ============== ================ ==============

The root gates at SS are listed below. The flop lead is the time by which
the gate's clock pin leads its enable flop. The slacks are setup slacks of
the path from the enable flop into the gate and of the enable logic into the
flop.

============ ========== ======= ================ =========== ============= =============
Root gate    Clock pin  Leaves  Lead (ps)        Flop lead   Slack to gate Slack to flop
============ ========== ======= ================ =========== ============= =============
lanes        38.6 ps    2362    220.1 to 245.4   233.7 ps    492.0 ps      451.5 ps
miss         59.7 ps    869     204.9 to 227.0   212.8 ps    518.8 ps      320.8 ps
bank 0       129.7 ps   1       144.6            142.9 ps    593.6 ps      147.1 ps
bank 1       130.0 ps   1       143.1            142.6 ps    590.0 ps      141.0 ps
bank 2       151.7 ps   1       122.6            120.9 ps    605.6 ps      170.0 ps
bank 3       130.1 ps   1       133.8            142.4 ps    590.2 ps      142.7 ps
============ ========== ======= ================ =========== ============= =============

Sign-off's own clocks check on the same layout (the last full sign-off run)
read ``0.011001 ns (at most 0.04715) ... mean 0.2491; 0 of 2904 port
registers over`` for ``clk`` at SS and ``0 of 76`` for ``reg_clk``. The check
here finds 2907 and 78 port registers and a mean of 249.1 ps. The three and
two registers of difference were not traced.

The clock lines of ``make check-faults`` were run on these outputs, each
case damaging the SS reports. Every case failed the check with its expected
message:

- ``clocks_late_leaves.awk`` (leaves behind the root gates 400 ps later):
  root gate lead 645 ps, over 570.
- ``clocks_late_launch.awk`` (worst launching register 100 ps later):
  register skew 160 ps, over 90.
- ``clocks_port_register_early.awk`` (one port register 60 ps early):
  port register -59 ps from the mean, over 47.
- ``clocks_enable_lost.awk`` (lanes gate enable missing from the report):
  cannot run.
- A missing DEF: cannot run.

3.1 Final layout
----------------

The same check on the final layout of commit 9ba1ce3 (``make own-checks``,
new outline, guided lanes and the setup margin) gave the figures below.

======================== ================== ================== ==========
Figure, ``clk``          SS                 FF                 Limit
======================== ================== ================== ==========
Register skew            61.0 ps            32.8 ps            90 ps
Root gate lead           120.4 to 250.0 ps  70.0 to 144.4 ps   570 ps
Port register offset     +12.6 ps           +7.4 ps            47 ps
Insertion delay          223.5 to 298.4 ps  130.2 to 171.4 ps
======================== ================== ================== ==========

The lanes gate leads its 2,362 registers by 227 to 250 ps at SS, and the
path from its enable flop to the gate keeps 477 ps of slack. ``reg_clk``
reads 7.1 ps of register skew and 1.0 ps of port register offset at SS.

4 Not checked
=============

The other checks' fault cases were not run here. Hold-side skew is not
judged, since sign-off's hold check at FF covers it. The leaf gates' leads
are not bounded, and their enable paths are covered only by sign-off's
gating checks. How much of the tree lies ahead of each root gate is not
judged either, although the bank gates see the edge at 130 to 152 ps, about
half way down the tree. The idle power ratio is the check on that. TT and
the shift mode were not run.
