.. ============================================================================
.. release_4_0.rst        clean sign-off of every release and of 4.0
.. ============================================================================

=================================================================
Sign-off of every release and release 4.0 from one clean checkout
=================================================================

1 Run
=====

One ``make signoff`` ran from a fresh clone of commit d0490a8 with an empty
build folder and home and an emptied environment (``PATH``, ``HOME``,
``FLOW_HOME``, ``TERM`` and ``TMPDIR`` only). It rebuilt releases 1.0, 1.1,
2.0, 2.1 and 2.2, the 256-line derivative and its compact outline to GDS and
the hand-off views, and ran each sign-off, the project's own checks and their
fault cases, the grade's proofs, the views comparisons, the derivatives'
views checks, release 3.0's survivor lockstep runs, and release 4.0's source
comparison and routed-netlist equivalence. It exited 0 in 86 min 10 s. The
lock check is not applicable in a clone, which has no locked limits beside
it.

The verdicts are listed below. Every open item of releases 1.0 to 2.2 is a
row of ``signoff/pending``, so each part exited 0.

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
                                         equal to the RTL, 38 source files
                                         equal to 3.0's
======= ================================ ================================= ==============

The rows whose reason starts with "tool:" were tried again, as every
sign-off runs them. The mutant draws of 1.0 and 1.1 caught 25 of 30 again,
and release 2.1's constrained ``shift`` row failed on the same 68 chain
inputs as its ``func`` row (a design miss that 2.2 closes).

2 Layouts
=========

Every final DEF, routed netlist, SPEF and GDS of releases 1.0 to 3.0 is
byte-identical to the last clean run ("Sign-off of every release and release
3.0 from one clean checkout", commit 8228d2e), although the floorplan and
grid scripts gained settings of the compact release. Release 4.0's layout is
byte-identical to that of the working build of commit ec83853, from which its
figures were recorded. The first 16 hex digits of each SHA-256 are listed
below.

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
======= ================ ================ ================ ================

3 Release 4.0
=============

The compact sign-off gave the verdict below, with the record check
comparing its figures with those of ``runs/signoff.csv`` (40 of 40 items)::

    SIGNOFF PASS sddmm_engine_256_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its own checks gave the figures below.

=========== ================================================================
Check       Result
=========== ================================================================
Clocks      register skew 59 ps at SS (bound 64 ps), root gate lead 138 to
            260 ps, port registers within 8 ps of the mean
Power       idle 6.1%, partial 30.8% of 14.495 mW at TT
Utilization 66.2% at the floorplan (fixed start 66.2%), 69.6% final
Vt          SLVT 7.0%
Spares      47 clusters, farthest cell 17.1 um (at most 18.0)
Scan, X     nine chains shift as expected, no unknown after reset
Views       the six views and both shift models pass
=========== ================================================================

Release 4.0 is declared at commit d0490a8.

4 What was not run
==================

The own checks' fault cases of 1.0 and 1.1 are not part of ``make signoff``.
The make test of CI ran on a clean clone of the same commit beside this run
(``.ci/run`` with an empty home and emptied environment: exit 0 in 996 s).
