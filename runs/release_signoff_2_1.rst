.. ============================================================================
.. release_signoff_2_1.rst        make signoff of releases 1.0 to 2.1
.. ============================================================================

=====================================================
Sign-off of releases 1.0 to 2.1 from a clean checkout
=====================================================

1 Runs
======

Each run cloned a commit into a new folder, with an empty build folder, an
empty home folder and an environment that held only the search path, the
terminal type and the locations of the open flow and the kit, and ran
``make signoff`` as a release would run it. It rebuilt release 1.0 from
the RTL to GDS and its views, then ran two lanes side by side: 1.0's
sign-off and own checks followed by the 1.1 ECO with its sign-off and own
checks, and the 2.0 grade's sign-off, own checks, proofs and lockstep
benches followed by the grade's survivor proofs, release 2.1's layout, its
sign-off and own checks and the comparison of its views with 2.0's. The
runs are listed below.

============ =========== ==== ================================================
Commit       Time        Exit Result
============ =========== ==== ================================================
75d7d66      54 min 24 s 0    every part exited 0; each verdict is OPEN with
                              only the rows of ``signoff/pending`` open
ce18714      61 min 42 s 0    the same parts, verdicts and own check lines
============ =========== ==== ================================================

Commit ce18714 changes, against 75d7d66, the reason text of five rows in
``signoff/pending`` (records cited by title, and the spare flop count of
the shift check given as 174), a default for the open flow's location in
the CI entry point, and documents. The final DEF, routed netlist, SPEF and GDS of
every release were identical in the two runs, and the figures below are
those of both.

2 Layouts
=========

To show that the shared scripts of release 2.1 leave the earlier releases
as they were, two more clean clones were built with the same environment:
commit 1e6a3a6, the commit of the 2.0 release run, with ``make all`` (1.0,
1.1 and 2.0 to GDS), and commit 81dce7a, whose scripts built the layout of
release 2.1's record, with ``make spare-final``. The final DEF, routed
netlist, SPEF and GDS of each release in the clean runs are identical, byte
for byte, to those builds. The first 16 hex digits of each file's SHA-256
are listed below.

======= ============ ================ ================ ================ ================
Release Built from   DEF              Netlist          SPEF             GDS
======= ============ ================ ================ ================ ================
1.0     1e6a3a6      4e6d6b6adc234d6f 0debdc78d98353e5 a9a01ccb684b0034 0db689a2f7b9ddb4
1.1     1e6a3a6      eccd836b584bca56 940cd35282a26983 0162d25463236658 703ae2585ad7aaeb
2.0     1e6a3a6      084011f4ca68d580 af5a1329dc355c3c 6a1db2e59acad87f a20284bec20e5dd4
2.1     81dce7a      47bf00f8a0fa5caf 7a894adf6fab1031 fdff9701ec75767f ceca572b3e0ed8c0
======= ============ ================ ================ ================ ================

Release 2.1's steps gave the lines below. The recovery lines equal those of
its record::

    spare cells: 1227 in 87 clusters, 185.3 um2, radius 12.5 um (control strip 8.8 um)
    scan chains: 9, lengths 919 919 920 919 919 920 919 920 76
    spare cells held after the clock tree: 357
    recovery: scan enable tree of 898 cells, 659 taken to RVT
    recovery: 2980 cells swapped (240 SL to R, 727 SL to L, 2013 L to R), 19 put back, setup at SS 15.1 ps from 37.6 ps
    recovery in shift: setup ss wns 131.1, hold ff wns 7.0

3 Verdicts
==========

The four sign-offs end in SIGNOFF OPEN, each with only its rows in
``signoff/pending`` open. Each record check compared the run's figures with
``runs/signoff.csv`` and passed::

    SIGNOFF OPEN sddmm_engine (not signed off): 28 passed; open: mutants;
        not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN sddmm_engine-eco (not signed off): 29 passed; open: mutants;
        not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN sddmm_engine_1200 (not signed off): 29 passed; open: mutants;
        not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN sddmm_engine_1200-spare (not signed off): 28 passed; open: mutants, constrained;
        not applicable: antenna, rebuilt, levels, faults

Every own check passed on 1.0 and 1.1 with the figures of the 1.1 record.
On 2.0 and 2.1 every own check passed but the clock check, which the grade's
row lists as open (register skew 60 and 61 ps against 53 ps). The own checks
of 2.1 gave the lines below, and every fault case of them was detected::

    SCAN PASS: 9 chains of 76 to 920 flops on the routed netlist, every scan_out bit as expected
    XPROP PASS: 6 runs on the RTL and the routed netlist, 13208 samples of 6 control outputs, none unknown after resets of 40 ns
    POWER PASS: idle 8.7%, partial 34.5% of 15.026 mW full-load cell power (routed netlist, TT, extracted parasitics); not judged: SS idle 10.4%, partial 35.5%; FF idle 8.6%, partial 34.5%
    UTILIZATION PASS: floorplan 55.2%, final layout 59.0%
    CLOCKS FAIL: SS clk register skew 61 ps, over 53, u_fill_path.g_beat[1].data[88]$_SDFF_PP0_/CLK to u_bank_array.u_bank0.u_macro/clk (final layout, extracted parasitics)
    VT PASS: SLVT 887 of 36586 cells (2.424%), LVT 4442, RVT 31257, at most 12.27% on the final layout
    SPARES PASS: 87 clusters (48 in the control strip), 1227 cells, 185.3 um2; farthest cell 11.8 um outside the control strip (input2219, at most 12.5), 8.4 um inside the control strip (output2362, at most 8.8), of 35359 placed cells on the final layout
    RECOVERY PASS: 3639 swaps (SLVT->LVT 727, LVT->RVT 2407, SLVT->RVT 505); by unit logic 2980, scan enable tree 659; 16243 cells in the control units, on the final layout
    LEAKAGE PASS: 0.190 mW at SS full load (at most 0.35); SS idle 0.249, partial 0.198 mW; full load TT 0.021, FF 0.013 mW
    SHIFT PASS: 174 spare flops, 0 unclocked; 174 paths out, setup 9717.5 ps at SS, hold 10.7 ps at FF; 174 paths in, setup 5742.6 ps, hold 13.7 ps

The grade's proofs, benches and survivor proofs gave::

    grade-proofs: 7 rewritten units equal to release 1.1
    unit-lookup-lockstep passed
    lockstep passed
    survivor_8_score_output: exit 1 in 3 s, Verdict: NOT-EQUIVALENT (exit 1)
    survivor_8_score_output_masked: exit 0 in 5 s, Verdict: EQUIVALENT (exit 0)
    survivor_10_fill_path: exit 1 in 2 s, Verdict: NOT-EQUIVALENT (exit 1)
    survivor_10_fill_path_masked: exit 0 in 2 s, Verdict: EQUIVALENT (exit 0)

The view comparison found 2.1's LEF equal to 2.0's, and 3,099 Liberty
tables of 1,591 arcs moved by 1 ps or more at SS, with the ``scan_in[2]``
setup and hold arcs gone because that chain now starts at a spare flop.

4 Rows retried
==============

The rows whose reason starts with 'tool:' were tried again with signoff
1.6d and gave the same result. The 1.0 draw still catches 25 of 30 mutants
(CI's ``--only mutants`` and both clean runs), and the constrained check of
2.1 still finds the 68 chain inputs behind the spare flops unconstrained in
``func`` and ``shift``, on the placed layout in CI's ``--early`` run and on
the final layout in both clean runs. The shift check stands in for them as
before. The ``func`` rows were later found to be the design's miss, not the
command's: the spare gates' enables are tied low, so no timer finds a
launching clock there. Only the ``shift`` rows remain a fault of the sign-off
timer ("Release 2.1: spare cells and leakage recovery", section 2.1).

5 Not run
=========

The release bars (``signoff run --release``) were not run, because no
verdict is PASS. ``make ci`` ran on its own clean clones of 75d7d66 (665 s,
home folder empty) and a5c9d39 (505 s, environment emptied as above), and
passed both times.
