.. ============================================================================
.. release_4_1.rst        clean sign-off of every release and of 4.1
.. ============================================================================

=================================================================
Sign-off of every release and release 4.1 from one clean checkout
=================================================================

1 Run
=====

One ``make signoff`` ran from a fresh clone of commit 30070dc with an empty
build folder and home and an emptied environment (``PATH``, ``HOME``,
``FLOW_HOME``, ``TERM`` and ``TMPDIR`` only). It rebuilt releases 1.0 to
4.0 as before and release 4.1 from 4.0's placement, to GDS and the hand-off
views, and ran each sign-off, the project's own checks and their fault
cases, the grade's proofs, the views comparisons and checks, release 3.0's
survivor lockstep runs, and the source comparison, settings comparison,
routed-netlist equivalence, ideal-clock slack, drop-in LEF comparison and
power breakdown of the compact releases. It exited 0 in 95 min 5 s. The lock
check is not applicable in a clone, which has no locked limits beside it.

The verdicts are listed below. Every open item is a row of
``signoff/pending``, so each part exited 0.

======= ================================ ================================= ==============
Release Sign-off                         Own checks                        Fault cases
======= ================================ ================================= ==============
1.0     SIGNOFF OPEN, 27 passed, mutants all pass                          not in this run
1.1     SIGNOFF OPEN, 28 passed, mutants all pass                          not in this run
2.0     SIGNOFF OPEN, 28 passed, mutants clocks open (listed)              7 detected
2.1     SIGNOFF OPEN, 27 passed,         clocks open (listed)              34 detected
        mutants and constrained
2.2     SIGNOFF OPEN, 28 passed, mutants clocks and equiv open (listed)    36 detected
3.0     SIGNOFF PASS, 28 passed          all pass                          31 detected
4.0     SIGNOFF PASS, 28 passed          all pass, routed netlist proved   39 detected
                                         equal to the RTL
4.1     SIGNOFF OPEN, 27 passed, goals   power open (listed), the rest     48 detected
        (cell power 13.070 against       pass; routed netlist proved equal
        12.947 mW)                       to the RTL; ideal-clock slack
                                         82.6 and 95.2 ps; LEF equal to
                                         4.0's; settings equal through
                                         placement
======= ================================ ================================= ==============

The rows whose reason starts with "tool:" were tried again, as every
sign-off runs them, with the same results as in the last clean run.

CI (``bash .ci/run`` on a fresh clone with an empty home and an emptied
environment) exited 0 in 564 s on commit 30070dc, beside the clean run, and
in 471 s on commit f55f6a7, which adds this record and the declaration.

2 Layouts
=========

Every final DEF, routed netlist, SPEF and GDS of releases 1.0 to 4.0 is
byte-identical to the last clean run ("Sign-off of every release and release
4.0 from one clean checkout", commit d0490a8), although the clock tree and
ECO scripts gained the recovery steps of release 4.1. Release 4.1's layout
is byte-identical to that of the working build of commit 75b23db, from which
its figures were recorded. The first 16 hex digits of each SHA-256 are
listed below.

======= ================ ================ ================ ================
Release DEF              Netlist          SPEF             GDS
======= ================ ================ ================ ================
1.0     4e6d6b6adc234d6f 0debdc78d98353e5 a9a01ccb684b0034 0db689a2f7b9ddb4
1.1     eccd836b584bca56 940cd35282a26983 0162d25463236658 703ae2585ad7aaeb
2.0     084011f4ca68d580 af5a1329dc355c3c 6a1db2e59acad87f a20284bec20e5dd4
2.1     47bf00f8a0fa5caf 7a894adf6fab1031 fdff9701ec75767f ceca572b3e0ed8c0
2.2     e3f51eac8eed2d2a 545aa50300a39fbf b9fe7414b6ba81fa a5032c5c4ec9f910
3.0     28e3dbb70b67c14d 91862e3095ad4fb8 c0d7df2e726fa2b1 60283f1d7af65a97
4.0     3c7c89a0b64f0639 275c7a3b1c0bdfb8 2b70f89ce7c89e49 3b12aee92931499e
4.1     4235e68daafc141d 5a7b1c55c166bef9 fa33739a151361d8 08095c80aa9d781c
======= ================ ================ ================ ================

3 Release 4.1
=============

The sign-off gave the verdict below, with the record check comparing its
figures with those of ``runs/signoff.csv`` (41 of 41 items). The excerpt
stands in ``runs/compact_power_signoff_report.txt``::

    SIGNOFF OPEN sddmm_engine_256_compact-power (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its own checks gave the figures below.

=========== ================================================================
Check       Result
=========== ================================================================
scan        9 chains of 76 to 951 flops, every scan_out bit as expected
xprop       6 runs, none unknown after resets of 40 ns
power       open: 13.186 mW at TT against 13.045 mW; SS 10.842 and FF
            17.109 mW pass; idle 5.2%, partial 30.3%
utilization 66.2% at the floorplan, 69.4% final
clocks      register skew 62 ps at SS and 39 ps at FF against 64 ps
vt          SLVT 5.7% of 39,572 cells
spares      47 clusters, farthest cell 17.1 um (at most 18.0), 12.3 um in
            the control strip (at most 12.7)
ideal       miss path 95.2 ps, control strip 82.6 ps, at least 64 ps
=========== ================================================================

4 Declaration
=============

Release 4.1 is declared at commit 30070dc. It is not signed off: the
full-load cell power is 9.0% below release 4.0's at TT where 10% was set,
and both misses stand in ``signoff/pending`` with the three attempts that
missed it ("Release 4.1: full-load power recovery"). Every other target of
release 4.0 holds.
