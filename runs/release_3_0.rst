.. ============================================================================
.. release_3_0.rst        clean sign-off of every release and of 3.0
.. ============================================================================

=================================================================
Sign-off of every release and release 3.0 from one clean checkout
=================================================================

1 Run
=====

One ``make signoff`` ran from a fresh clone of commit 8228d2e with an empty
build folder and home and an emptied environment (``PATH``, ``HOME``,
``FLOW_HOME``, ``TERM`` and the KLayout Python path only). It rebuilt
releases 1.0, 1.1, 2.0, 2.1 and 2.2 and the 256-line derivative to GDS and
the hand-off views, and ran each sign-off, the project's own checks and
their fault cases, the grade's proofs, the views comparisons, the
derivative's views check and its survivor lockstep runs. It exited 0 in
91 min 53 s. The lock check is not applicable in a clone, which has no
locked limits beside it.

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
======= ================================ ================================= ==============

Release 2.1's constrained rows were tried again by this run, as its
sign-off runs each time. The ``func`` row (a design miss that 2.2 closes)
and the ``shift`` row (a fault of the sign-off timer, with ``make
spare-check-shift`` standing in) failed on the same 68 chain inputs as
before. The mutant rows of 1.0 and 1.1, whose reason starts with "tool:",
gave 25 of 30 again.

2 Layouts
=========

Every final DEF, routed netlist, SPEF and GDS of releases 1.0 to 2.2 is
byte-identical to the earlier clean runs ("Sign-off of releases 1.0 to 2.2
and the derivative from clean checkouts"), although the scripts of the clock
step and the ECO step changed. The derivative's layout is
byte-identical to that of the working build of commit d9da2f9, from which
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
======= ================ ================ ================ ================

3 Release 3.0
=============

The derivative's sign-off gave the verdict below, with the record check
comparing its figures with those of ``runs/signoff.csv``::

    SIGNOFF PASS sddmm_engine_256_lines: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its own checks gave the figures below.

=========== ================================================================
Check       Result
=========== ================================================================
Clocks      register skew 61 ps at SS and 41 ps at FF (bound 64 ps), root
            gate lead 143 to 264 ps, port registers within 7 ps of the mean
Power       idle 6.2%, partial 31.5% of 14.889 mW at TT (SS 8.9% and
            33.1%, FF 6.1% and 31.4%)
Scan        9 chains of 76 to 957 flops, every ``scan_out`` bit as expected
X           6 runs on the RTL and the routed netlist, none unknown
Utilization floorplan 54.5%, final layout 57.4%
Vt          SLVT 2,479 of 39,812 cells (6.2%)
Spares      71 clusters, 1,003 cells, farthest cell 17.4 um (18.0) and
            12.1 um in the control strip (12.7)
Views       pass, four fault cases and a missing view detected
Lockstep    survivors 13, 15, 17 and 20 change no valid output in 12 runs
            each, the control mutant 37 valid-output differences
=========== ================================================================

Release 3.0 is declared at commit 8228d2e.

4 Not done
==========

The derivative's figures were taken from the working build's recorded
sign-off, not written by this run, whose ``make signoff`` does not record.
The own checks' fault cases of 1.0 and 1.1 are not part of ``make
signoff`` and were not run again.
