.. ============================================================================
.. compact_first_pass.rst        compact derivative's full passes and checks
.. ============================================================================

==================================================
Release 4.0: full passes of the compact derivative
==================================================

1 Runs
======

The 498-row outline of "Release 4.0: trial outlines of the compact
derivative" was taken from synthesis to GDS and views in ``build/compact``
(``make compact-final compact-views``), signed off with ``signoff run
signoff/sddmm_engine_256_compact.toml --record`` and checked with ``make
compact-own-checks``, the own checks' fault cases, the floorplan check and
its cases, the routed netlist's equivalence and the views check. Two passes
were made.

============ =========================== ==========================================
Pass         Tree                        Change
============ =========================== ==========================================
First        working tree after 9509f0b  release 3.0's grid
Second       ec83853                     the compact grid ("Release 4.0: power
                                         grid of the compact derivative")
============ =========================== ==========================================

2 Figures
=========

Both passes gave SIGNOFF PASS with 28 checks passed, and every own check
passed. The figures are listed below.

================================ ======================== ========================
Figure                           First pass               Second pass
================================ ======================== ========================
Setup at SS, func / shift        +58.7 / +284.6 ps        +58.9 / +282.3 ps
Hold at FF                       +10.3 ps                 +8.6 ps
Global route overflow            23 gcell edges           39 gcell edges
Route violations, DRC, LVS       0, pass, pass            0, pass, pass
IR drop VDD / VSS                2.81% / 2.77%            1.68% / 1.64%
Final utilization                69.6%                    69.6%
Register skew at SS / FF         60 / 39 ps               59 / 39 ps
Idle / partial at TT             6.0% / 30.8%             6.1% / 30.8%
SLVT share                       7.0%                     7.0%
Mutants, control                 26 of 30, 19 of 20       26 of 30, 19 of 20
================================ ======================== ========================

The sign-off log of the second pass is excerpted in
``runs/compact_signoff_report.txt``. Its report lines read::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS sddmm_engine_256_compact: 28 passed

3 Own checks and fault cases
============================

On the second pass every own check passed (scan through all nine chains,
X after reset, power ratios, utilization at the fixed start of 66.2% and
the 70% cap, clocks against the 64 ps bound, Vt, spares with the 18 um
radius), and the routed netlist was proved equal to the RTL. Every fault
case was detected: 26 of the own checks and spares, including the compact
reach case (clusters 45 to 52 taken out, 18.0 um exceeded) and the missing
cluster case, seven of the floorplan check (die of 26,914 um2, start about
69%, a source pin over bank 1, a score pin on the west edge, a cut chain, a
turned bank and a missing DEF), eleven of the views check, and the changed
source file and missing file of the source comparison.

4 Cause of the higher overflow
==============================

The compact grid adds M5 straps and via stacks over the tag macros only,
far from the listed edges, which lie at the bank read wires under bank 2 as
before. The placement differs slightly between the passes, and global
route then lists 39 edges instead of 23. Detailed routing cleared both with
no violation, so no further change was made.

5 What was not checked
======================

The overflow figure is the router's derated count. The cause of the
difference between the two passes was not traced beyond the placement.
SRAM figures are estimates.
