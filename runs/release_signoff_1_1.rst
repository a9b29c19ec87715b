.. ============================================================================
.. release_signoff_1_1.rst        make signoff of both releases, clean checkout
.. ============================================================================

======================================================
Sign-off of releases 1.0 and 1.1 from a clean checkout
======================================================

1 Run
=====

Commit 1f3d6dd was cloned into a new folder beside the others, with an empty
build folder, and ``make signoff`` was run there as a release would run it.
It rebuilt release 1.0 from the RTL to GDS and its views, ran its sign-off
and own checks, then made the 1.1 ECO on the rebuilt 1.0 database, its GDS
and views, and ran the ECO's sign-off and own checks. It took 72 min 51 s and
ended with exit code 0.

The final DEF and routed netlist of both releases are identical, byte for
byte, to those of the working build: the 1.0 layout to that of commit
9ba1ce3, and the ECO layout to that of commit 1dfed3d. The ECO steps gave
the same lines as in the working build::

    eco netlist: 286 cells added, 55 removed, 0 resized, 512 nets with other pins
    eco clock: u_csr.g_counter\[6\].u_gate.u_cell on clknet_leaf_7_clk, beside u_csr.g_counter\[0\].u_gate.u_cell
    eco placement: 0 released cells moved
    route timing: setup ss wns -50.2 tns -118.6, hold ff wns 7.1 tns 0.0
    eco timing: setup ss wns 33.3 tns 0.0, hold ff wns 7.1 tns 0.0

2 Verdicts
==========

Both sign-offs end in SIGNOFF OPEN, with only the mutant check open on its
row in ``signoff/pending``. The record check of each compared the run's
figures with ``runs/signoff.csv``, and all lay within 2%::

    SIGNOFF OPEN sddmm_engine (not signed off): 28 passed; open: mutants;
        not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN sddmm_engine-eco (not signed off): 29 passed; open: mutants;
        not applicable: antenna, rebuilt, levels, faults

The ECO's frozen check and goals passed (``runs/eco_signoff_report.txt``)::

    PASS  frozen       7 of 7 items passed, 219 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: cells_added=289 cells_removed=55 cells_resized=0 cells_moved=0 nets_rerouted=572

The own checks passed on both layouts::

    1.0:
    SCAN PASS: 9 chains of 76 to 894 flops on the routed netlist, every scan_out bit as expected
    XPROP PASS: 6 runs on the RTL and the routed netlist, 13208 samples of 6 control outputs, none unknown after resets of 40 ns
    POWER PASS: idle 9.1%, partial 34.2% of 12.530 mW full-load cell power (routed netlist, TT, extracted parasitics); not judged: SS idle 11.1%, partial 35.4%; FF idle 8.9%, partial 34.2%
    UTILIZATION PASS: floorplan 54.0%, final layout 57.1%
    VT PASS: SLVT 1363 of 33508 cells (4.1%), LVT 4185, RVT 27960, at most 25% on the final layout
    1.1 ECO:
    SCAN PASS: 9 chains of 76 to 925 flops on the routed netlist, every scan_out bit as expected
    XPROP PASS: 6 runs on the RTL and the routed netlist, 13208 samples of 6 control outputs, none unknown after resets of 40 ns
    POWER PASS: idle 9.0%, partial 34.6% of 12.613 mW full-load cell power (routed netlist, TT, extracted parasitics); not judged: SS idle 11.1%, partial 35.7%; FF idle 8.9%, partial 34.6%
    UTILIZATION PASS: floorplan 54.0%, final layout 57.2%
    VT PASS: SLVT 1383 of 33742 cells (4.1%), LVT 4202, RVT 28157, at most 25% on the final layout

CLOCKS PASS on both, with the figures of the README (register skew 61 ps at
SS and 33 ps at FF).

The release bars (``signoff run --release``) were not run, because neither
verdict is PASS. The fault cases of the own checks (``make check-faults``)
are not part of ``make signoff``.

3 Figures before and after the ECO
==================================

The figures of the two sign-offs and own checks of this run are listed
below.

================================= ================== ==================
Figure                            1.0                1.1 ECO
================================= ================== ==================
Verdict                           OPEN, 28           OPEN, 29
setup, func, SS                   +48.7 ps           +45.5 ps
setup, shift, SS                  +188.5 ps          +195.0 ps
hold, func and shift, FF          +6.9 ps            +6.9 ps
IR drop VDD / VSS                 2.16 / 2.08%       2.16 / 2.08%
power, workload, TT (sign-off)    33.16 mW           33.18 mW
full-load cell power, TT          12.530 mW          12.613 mW
idle / full, TT (SS, FF)          9.1% (11.1, 8.9)   9.0% (11.1, 8.9)
partial / full, TT (SS, FF)       34.2% (35.4, 34.2) 34.6% (35.7, 34.6)
wire length                       196,492 um         198,674 um
synthesized cells                 27,048             27,520
================================= ================== ==================

The SS and FF power ratios differ from the earlier records because the power
check now reads the parasitics once for each corner (FF timing and power of
the RVT XOR2 cells). The power datasheet "sddmm_engine: Power" was written
again from this run's 1.0 results.

4 Not checked
=============

- CI on commit d57e9f0 failed once in the mutant check, which could not
  start a bench script ("Text file busy") while another full sign-off ran on
  the machine. CI passed on commit fb54862, which changed records only, in
  6 min 9 s. The fault lies in how the sign-off command starts its bench
  scripts, and it was not seen again.
