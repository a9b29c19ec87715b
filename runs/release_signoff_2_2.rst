.. ============================================================================
.. release_signoff_2_2.rst        make signoff of releases 1.0 to 2.2
.. ============================================================================

=====================================================
Sign-off of releases 1.0 to 2.2 from a clean checkout
=====================================================

1 Run
=====

Commit 01a4fe3 was cloned into a new folder, with an empty build folder, an
empty home folder and an environment that held only the search path, the
terminal type and the locations of the open flow and the kit, and ``make
signoff`` ran as a release would run it. It rebuilt release 1.0 from the RTL
to GDS and its views, release 2.1's layout and views and the 2.2 metal ECO
on 2.1's final database, then ran two lanes side by side: 1.0's sign-off
and own checks, the 1.1 ECO with its sign-off and own checks, and release
2.2's sign-off, own checks, floorplan check, fault cases and view comparison
in one; the 2.0 grade's sign-off, own checks, proofs and lockstep benches,
the survivor proofs, and release 2.1's sign-off, own checks and view
comparison in the other. The run is listed below.

============ =========== ==== ================================================
Commit       Time        Exit Result
============ =========== ==== ================================================
01a4fe3      66 min 11 s 0    every part exited 0; each verdict is OPEN with
                              only the rows of ``signoff/pending`` open
============ =========== ==== ================================================

2 Layouts
=========

The final DEF, routed netlist, SPEF and GDS of 1.0, 1.1, 2.0 and 2.1 are
identical, byte for byte, to those of the earlier clean runs ("Sign-off of
releases 1.0 to 2.1 from a clean checkout", section 2), so the shared
scripts and the 2.2 additions leave the earlier releases as they were. The
files of 2.2 are identical to those of the build that gave release 2.2's
record ("Release 2.2: metal-only ECO on release 2.1"). The first 16 hex
digits of each file's SHA-256 are listed below.

======= ================ ================ ================ ================
Release DEF              Netlist          SPEF             GDS
======= ================ ================ ================ ================
1.0     4e6d6b6adc234d6f 0debdc78d98353e5 a9a01ccb684b0034 0db689a2f7b9ddb4
1.1     eccd836b584bca56 940cd35282a26983 0162d25463236658 703ae2585ad7aaeb
2.0     084011f4ca68d580 af5a1329dc355c3c 6a1db2e59acad87f a20284bec20e5dd4
2.1     47bf00f8a0fa5caf 7a894adf6fab1031 fdff9701ec75767f ceca572b3e0ed8c0
2.2     e3f51eac8eed2d2a 545aa50300a39fbf b9fe7414b6ba81fa a5032c5c4ec9f910
======= ================ ================ ================ ================

3 Verdicts
==========

The five sign-offs ended as below. The lock check had nothing to compare in
the clone, whose parent folder holds no locked limits, and counts as not
applicable, so each count is one lower than in the earlier clean runs::

    SIGNOFF OPEN sddmm_engine (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN sddmm_engine-eco (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN sddmm_engine_1200 (not signed off): 28 passed; open: mutants
    SIGNOFF OPEN sddmm_engine_1200-spare (not signed off): 27 passed; open: mutants, constrained
    SIGNOFF OPEN sddmm_engine_1200-metal (not signed off): 28 passed; open: mutants

Release 2.2's record check compared its figures with ``runs/signoff.csv``
and passed. Every own check passed on 1.0 and 1.1. On 2.0 and 2.1 every own
check passed but the clock check (register skew 60 and 61 ps against 53 ps).
The own checks of 2.2 gave the lines below. The clock and equivalence checks
are open on their rows in ``signoff/pending``; the equivalence check's line,
which ended without an answer (exit 2), is left out below::

    SCAN PASS: 9 chains of 76 to 920 flops on the routed netlist, every scan_out bit as expected
    XPROP PASS: 6 runs on the RTL and the routed netlist, 13208 samples of 6 control outputs, none unknown after resets of 40 ns
    POWER PASS: idle 8.0%, partial 33.1% of 16.412 mW full-load cell power (routed netlist, TT, extracted parasitics); not judged: SS idle 9.5%, partial 34.0%; FF idle 7.9%, partial 33.1%
    UTILIZATION PASS: floorplan 55.2%, final layout 59.0%
    CLOCKS FAIL: SS clk register skew 61 ps, over 53, u_fill_path.g_beat[1].data[88]$_SDFF_PP0_/CLK to u_bank_array.u_bank0.u_macro/clk (final layout, extracted parasitics)
    VT PASS: SLVT 887 of 36586 cells (2.424%), LVT 4442, RVT 31257, at most 12.27% on the final layout
    SPARES PASS: 87 clusters (48 in the control strip), 1227 cells, 4 taken by the ECO, 185.3 um2
    RECOVERY PASS: 3639 swaps (SLVT->LVT 727, LVT->RVT 2407, SLVT->RVT 505); by unit logic 2980, scan enable tree 659
    LEAKAGE PASS: 0.186 mW at SS full load (at most 0.35); SS idle 0.249, partial 0.198 mW
    own checks open (signoff/pending): clocks equiv
    FLOORPLAN PASS

Every fault case of the 2.2 own checks was detected, among them the spare
check with a gate enable left on TIELO, the equivalence check with no
netlist, and both FILL_ERROR copies::

    fill_error_cluster_clock: detected (BENCH FAIL: after FILL_ERRORS was cleared at idle, STATUS: STATUS 0x00000008 has FILL_ERROR at 1, FILL_ERRORS read 0 after it (at 2934.712 ns))
    fill_error_status_zero: detected (BENCH FAIL: after a failed burst, STATUS: STATUS 0x00000000 has FILL_ERROR at 0, FILL_ERRORS read 1 before it (at 1084.712 ns))

Note that the 2.1 fault case ``spares_gate_enable_high`` also runs on 2.2's
layout, where that check judges 2.1's tie and so reports the enable. The
2.2 case is ``spares_gate_enable_low``.

The grade's survivor proofs gave the results of the earlier clean runs. The
view comparison found 2.2's LEF equal to 2.1's, and 5 Liberty tables of
1,589 arcs moved by 1 ps or more at SS and 2 at FF, with the ``scan_in[2]``
setup and hold arcs present only in 2.2.

4 Not run
=========

The release bars (``signoff run --release``) were not run, because no
verdict is PASS. ``bash .ci/run`` ran on its own clean clones of a7dff3d
(511 s) and d5d0722 (514 s), each with an empty home folder and an emptied
environment, and passed both times.
