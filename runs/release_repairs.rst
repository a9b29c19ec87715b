.. ============================================================================
.. release_repairs.rst        clean sign-off of every repaired release
.. ============================================================================

==============================================
Repairs of every release: layouts and sign-off
==============================================

1 Cause
=======

Three faults of the RTL and one gap in the shift constraints were found at
the ports, in every release (Design Review Findings, section 11). The frozen
RTL stays as released. Every release now builds from a copy of its sources
with ``repairs/rtl.patch`` applied after its own patches, so each delivered
layout was made again.

2 Runs that failed
==================

The first layouts of the repaired sources ran in the working build. Two
ECOs of the releases could not follow, as listed below, and one sign-off
run was lost to the machine's memory.

============================ =============================================== ===============================================
Run                          What failed                                     Fix
============================ =============================================== ===============================================
1.1 ECO on the repaired 1.0  the patch step's placement check: "Site aligned  1.1 became a layout of its own with 1.0's flow,
                             check failed (2)" on ``_30276_`` and             outline and pins (commit 24f6527). The ECO
                             ``_30277_``, cells of 1.0 whose names the        matched cells by name, and its frozen list named
                             repaired synthesis gave to a NAND2 and an AO221  cells that no longer exist
2.2 metal ECO on the         not run: its settings name 2.1's nets           2.2 became a layout of its own with 2.1's flow
repaired 2.1                 (``net379``, ``_07879_``, ``_09695_``,           and every spare flop gate tied high (commit
                             ``_09744_``, ``_30401_``), which the repaired    509de21)
                             synthesis renames
Clean ``make signoff`` with  two sign-off sessions killed (exit 137) with     three lanes again (commit dcd6031), and the
four lanes (commit 9354957)  the machine's 47 GB in use                       clean run started again
============================ =============================================== ===============================================

The eco/ and metal/ ECO scripts stay in the tree outside the build and CI,
and run at commit 9e5f71f. The shift constraints took three tries, which
"Shift-mode timing of scan_en" records.

3 Clean run
===========

One ``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of
commit 57d5df9 with an empty build folder and home and an emptied
environment (``PATH``, ``HOME``, ``FLOW_HOME``, ``TERM`` and ``TMPDIR``
only), and renewed ``runs/signoff.csv``. It built every release to GDS and
the hand-off views and ran every sign-off, own check and fault case in 100
min 54 s. Every part exited 0 but release 4.1's, so the run exited 2: 4.1's
LEF fault case still moved a pin from its place in the layout before the
repairs, changed nothing and was not detected. The case now names the pin's
new place and the target stops on a case that changes nothing; on the same
build ``make compact-power-lef compact-power-lef-faults`` then passed and
detected it. The verdicts and layout figures are listed below.

======= ================ ============ ============ ========= ========== =====================================
Release Sign-off         Flow setup   Hold FF      Overflow  Placed     Open, each listed
                         SS / final                gcell     cells
                                                   edges
======= ================ ============ ============ ========= ========== =====================================
1.0     OPEN, 26 passed  +58.5 ps     +7.7 ps      2         34,399     mutants (24 of 30), shift crossings
1.1     OPEN, 27 passed  +43.0 ps     +7.6 ps      7         34,029     mutants (25 of 30), shift crossings
2.0     OPEN, 27 passed  +48.5 ps     +7.9 ps      7         34,583     mutants (24 of 30), shift crossings,
                                                                        register skew 59 ps
2.1     OPEN, 27 passed  -74.5 ps     +6.8 ps      11        36,339     mutants (24 of 30), shift crossings,
                                                                        74 spare chain inputs, skew 57 ps
2.2     OPEN, 27 passed  -27.8 ps     +8.2 ps      6         38,450     mutants (25 of 30), shift crossings,
                                                                        register skew 59 ps
3.0     OPEN, 27 passed  +60.1 ps     +7.3 ps      2         39,895     shift crossings
4.0     OPEN, 27 passed  +50.1 ps     +8.7 ps      20        39,260     shift crossings
4.1     OPEN, 26 passed  +7.3 ps      +8.1 ps      18        39,300     shift crossings, power goal
                                                                        (13.140 against 12.992 mW)
======= ================ ============ ============ ========= ========== =====================================

The flow's setup figures are those of its own functional view, which leaves
``scan_en`` free at the functional clock. On 2.1 and 2.2 its worst paths
are ``scan_en`` into the clock gates' test enables, whose tree the leakage
recovery takes to RVT; no mode of the chip switches ``scan_en`` at that
clock, and sign-off's shift mode times the tree and passes. Sign-off's
setup slack at SS is +64.8, +44.9, +54.2, +17.9, +18.5, +67.4, +56.2 and
+18.5 ps in ``func`` from 1.0 to 4.1 (release notes, section 1.5). Every
release's detailed route and ECO step leave no violation.

4 Before and after
==================

The figures of the releases before and after the repairs are listed below
for the three that the README compares.

=============================== ===================== ===================== =====================
Figure                          1.0 before / after    4.0 before / after    4.1 before / after
=============================== ===================== ===================== =====================
Sign-off                        OPEN 28 / OPEN 26     PASS 28 / OPEN 27     OPEN 27 / OPEN 26
Setup SS ``func`` / ``shift``   +48.7 / +188 ps;      +58.9 / +282.3 ps;    +21.4 / +299.0 ps;
                                +64.8 / +254.2 ps     +56.2 / +258.4 ps     +18.5 / +259.7 ps
Full-load cell power, TT        12.530 / 12.825 mW    14.495 / 14.548 mW    13.186 / 13.257 mW
Placed cells                    33,508 / 34,399       39,444 / 39,260       39,572 / 39,300
Register skew SS                61 / 55 ps            59 / 57 ps            62 / 62 ps
=============================== ===================== ===================== =====================

The sign-off counts fall because the crossing check in shift now fails on
its 'tool:' row, and the record check is not applicable in a run that
records. The shift slack now includes ``scan_en``'s paths.

5 CI
====

``.ci/run`` on a fresh clone of commit ce7498b, with an empty home and an
emptied environment, exited 0 in 689 s. It ran the repairs' bench on the
five copies (0 runs failed), on the five copies without the repairs (every
test failed as it must) and on release 1.0's bridge survivor (caught), the
``scan_en`` check on 1.0's placed layout with both fault cases detected,
and releases 1.1 and 2.2 through placement, equivalence and the early
sign-off, whose crossing item in shift stands open on its 'tool:' rows.
