.. ============================================================================
.. release_signoff.rst        make signoff from a clean checkout
.. ============================================================================

======================================
Release sign-off from a clean checkout
======================================

1 Run
=====

Commit d43aa95, whose layout scripts and RTL are those of commit 9ba1ce3,
was cloned into a new folder with an empty build folder, and ``make signoff``
was run there as a release would run it. It rebuilt synthesis, the layout to
GDS and the hand-off views, ran the whole sign-off on eight cores, and then
the project's own checks. It took 43 min 24 s and ended with exit code 0.

The sign-off ended as follows::

    OPEN  mutants      1 of 2 items passed, 1013 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN sddmm_engine (not signed off): 28 passed; open: mutants;
        not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed except the mutant check, which stays open on its row in
``signoff/pending`` (Mutant survivors of the frozen RTL). The record check
compared the run's figures with ``runs/signoff.csv``, which the full run on
the working build of commit 9ba1ce3 had written, and all 24 lay within 2%.
The final DEF and the hand-off netlist of the clean build are identical,
byte for byte, to those of the working build. The release bars
(``signoff run --release``) were not run, because the verdict is not PASS.

The own checks all passed::

    SCAN PASS: 9 chains of 76 to 894 flops on the routed netlist, every scan_out bit as expected
    XPROP PASS: 6 runs on the RTL and the routed netlist, 13208 samples of 6 control outputs, none unknown after resets of 40 ns
    POWER PASS: idle 9.1%, partial 34.2% of 12.530 mW full-load cell power (routed netlist, TT, extracted parasitics)
    UTILIZATION PASS: floorplan 54.0%, final layout 57.1%
    CLOCKS PASS: SS clk register skew 61 ps, root gate lead 120 to 250 ps, port registers within 13 ps of the mean
    VT PASS: SLVT 1363 of 33508 cells (4.1%), LVT 4185, RVT 27960, at most 25% on the final layout

2 Changes and figures
=====================

The layout changed in four ways since the last full sign-off, of commit
4fc7fe1: the outline is sized from the floorplan's own cells at 1.4:1
(Outline at 54% of the floorplan's cells), setup repair aims 30 ps past zero,
the lanes are guided east of the banks (Worst paths and a guided lane
placement), and the nets between the ports and their buffers are held
through repair. The figures of the two runs are compared below.

============================== ================ ================
Figure                         Commit 4fc7fe1   Release run
============================== ================ ================
Verdict                        OPEN, 27 passed  OPEN, 28 passed
Setup slack at SS, func        +17.2 ps         +48.7 ps
Setup slack at SS, shift       +242 ps          +188 ps
Hold slack at FF               +8.3 ps          +6.9 ps
Die                            19,323 um2       20,484 um2
Standard-cell area             5,340 um2        5,306 um2
Wire length                    199,813 um       196,492 um
Power at TT, workload          33.38 mW         33.16 mW
Mutants, full draw             25 of 30         25 of 30
Own utilization check          FAIL, 57.3%      PASS, 54.0%
============================== ================ ================

The record check of the earlier run was not compared, because that run
wrote the record. The fault cases of the own checks
(``make check-faults``) are not part of ``make signoff`` and ran on the
working build.
