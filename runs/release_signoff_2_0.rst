.. ============================================================================
.. release_signoff_2_0.rst        make signoff of releases 1.0, 1.1 and 2.0
.. ============================================================================

==============================================================
Sign-off of releases 1.0, 1.1 and 2.0 from a clean checkout
==============================================================

1 Runs
======

Each run cloned a commit into a new folder beside the others, with an empty
build folder and an empty home folder, and ran ``make signoff`` as a release
would run it. It rebuilt release 1.0 from the RTL to GDS and its views and
ran its sign-off and own checks, made the 1.1 ECO on the rebuilt 1.0
database with its sign-off and own checks, then built the 833 ps grade from
the 1.1 patched copy and its rewrites to GDS and views and ran its sign-off,
its own checks, the proofs of its rewrites and its lockstep benches.

============ ============ ======= =====================================================
Commit       Time         Exit    Result
============ ============ ======= =====================================================
dfae2f9      109 min 31 s 2       every part passed or was open on its row, with
                                  status 0 for each release, but the final status
                                  test of ``make signoff`` compared a string that the
                                  recipe's line continuation had padded with spaces
1e6a3a6      126 min 44 s 0       every part passed or was open on its row; the
                                  figures below are this run's
============ ============ ======= =====================================================

Commit 1e6a3a6 fixes that test and changes nothing else that the run reads
but the grade's sign-off excerpt.

2 Layouts
=========

In both runs the final DEF and routed netlist of each release were
identical, byte for byte, to those of the working build: 1.0 to the layout of commit 9ba1ce3,
1.1 to the ECO layout of commit 1dfed3d, and 2.0 to the grade's layout built
at commit 97035f0. The grade's steps gave the same lines as in the working
build::

    cells 27599  slvt 2659  share 0.096
    scan chains: 9, lengths 897 898 897 898 898 897 898 898 76
    flavours of 29754 cells: LVT 6636, RVT 20609, SLVT 2509 (8.4%)
    final timing: setup ss wns 28.5 tns 0.0, hold ff wns 7.6 tns 0.0

3 Verdicts
==========

The three sign-offs end in SIGNOFF OPEN, each with only the mutant check
open on its row in ``signoff/pending``, and each record check compared the
run's figures with ``runs/signoff.csv``::

    SIGNOFF OPEN sddmm_engine (not signed off): 28 passed; open: mutants;
        not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN sddmm_engine-eco (not signed off): 29 passed; open: mutants;
        not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN sddmm_engine_1200 (not signed off): 29 passed; open: mutants;
        not applicable: antenna, rebuilt, levels, faults

Every own check passed on 1.0 and 1.1, with the figures of "Sign-off of
releases 1.0 and 1.1 from a clean checkout". On the grade every own check
passed but the clock check, which its row in ``signoff/pending`` lists as
open::

    SCAN PASS: 9 chains of 76 to 898 flops on the routed netlist, every scan_out bit as expected
    XPROP PASS: 6 runs on the RTL and the routed netlist, 13208 samples of 6 control outputs, none unknown after resets of 40 ns
    POWER PASS: idle 9.0%, partial 33.9% of 14.585 mW full-load cell power (routed netlist, TT, extracted parasitics); not judged: SS idle 12.3%, partial 35.7%; FF idle 8.7%, partial 33.8%
    UTILIZATION PASS: floorplan 54.3%, final layout 57.3%
    CLOCKS FAIL: SS clk register skew 60 ps, over 53, u_fill_path.g_beat[1].data[104]$_SDFF_PP0_/CLK to u_bank_array.u_bank0.u_macro/clk (final layout, extracted parasitics)
    VT PASS: SLVT 4193 of 34164 cells (12.3%), LVT 6114, RVT 23857, at most 25% on the final layout
    own checks open (signoff/pending): clocks

The proofs and benches of the rewrites passed::

    grade-proofs: 7 rewritten units equal to release 1.1
    grade-proof-faults: 7 damaged units told apart from release 1.1
    unit-lookup-lockstep passed
    unit-lookup-lockstep-fault passed
    lockstep passed

The grade's sign-off excerpt is ``runs/grade_signoff_report.txt``. The
release bars (``signoff run --release``) were not run, because no verdict is
PASS. The fault cases of the own checks (``make check-faults`` and ``make
grade-check-faults``) are not part of ``make signoff``, and ran in the
working build.
