.. ============================================================================
.. power_corners.rst        power ratios at TT, SS and FF
.. ============================================================================

==============================
Power ratios at every corner
==============================

1 Cause
=======

The project's power check judged the idle and partial-load ratios at TT
alone. On the first layout the idle ratio read 11.9% at TT and 14.0% at SS,
and after the counter gating SS was not measured again. The ratios are judged
at TT, which is the power corner of sign-off, but a figure at SS or FF that
misses its limit must be known and explained. The power results are also a
deliverable, so they needed a datasheet with the SRAM figures marked as
estimates.

2 Change
========

``make check-power`` now reports every corner of ``POWER_CORNERS`` (TT, SS
and FF) in one run and judges ``POWER_CORNER`` (TT) alone. Each window gets
one timing session with a scene for each corner, so the dump is read once
and reported three times. The judged corner's Liberty files are read first,
and its figures are exactly those of the earlier TT-only check (12.773 mW at
full load on the same layout). The three testbench runs now go side by side,
which cut the simulations from 15 to 10 minutes. The whole check took 16
minutes on 4 cores.

The check also counts SRAM accesses in each dump. An access is a rising edge
at the macro's clock pin with its chip enable (``ce_in``, ``wen_in`` or
``ren_in``) asserted, and the count is divided by the window's cycles. The
check fails when a macro's enable is missing from a dump
(``tests/cases/power_sram_enable_lost.sed``) and when the rising clock edges
in a dump differ from its window's cycles by more than one. ``make power-table`` writes
the power datasheet (sddmm_engine: Power) from the check's results, with the
SRAM power estimated from the specification's figures for an access in every
cycle (3.0 mW for a bank, 1.5 mW for the replay queue and 1.0 mW for the tag
macro at 943 ps) times each macro's access rate.

3 Results
=========

The check was run as ``make check-power power-table LAYOUT_COMMIT=4fc7fe1``
on the final layout of commit 4fc7fe1 (routed netlist with its extracted
parasitics). It reads::

    pass  idle 8.9% of full load at TT (at most 12%)
    pass  partial 33.1% of full load at TT (at most 40%)
    note  SS idle 11.0%, partial 34.3% of 10.616 mW at SS, not judged
    note  FF idle 8.9%, partial 33.1% of 16.223 mW at FF, not judged

The ratios before and after are listed below. The first layout's figures are
those of the record Counter gating for the idle power ratio, where SS was
measured for idle alone.

============================ ============== ====================================
Figure                       First layout   Final layout of commit 4fc7fe1
============================ ============== ====================================
Idle / full load, TT         11.9%          8.9%
Idle / full load, SS         14.0%          11.0%
Idle / full load, FF         not measured   8.9%
Partial / full load, TT      35.6%          33.1%
Partial / full load, SS      not measured   34.3%
Partial / full load, FF      not measured   33.1%
Full-load cell power, TT     13.30 mW       12.773 mW
============================ ============== ====================================

No ratio misses its limit at any corner on this layout. SS has the least
margin, 1.0 point on the idle ratio. The difference from TT is leakage. At
SS (0.63 V, 100 C) standard-cell leakage is 0.277 mW of the 1.165 mW idle
power, against 0.033 of 1.141 mW at TT. Leakage stays about the same in
every window (0.22 to 0.28 mW) while dynamic power follows the activity, so
it weighs most in the idle window. Without leakage the idle ratio is 8.5% at
SS and 8.7% at TT. At FF (0 C) leakage is small and the ratios equal those
at TT. A layout with more low-Vt cells would move SS first.

The SRAM estimate is 4.000 mW at full load, 0.781 mW at partial load and
zero at idle. Of the full-load figure, 1.000 mW is the tag macro, which is
read in every cycle at full load although an edge enters only every 8
cycles. Its chip enable is ``l1_valid`` (with tag writes), so a stalled
lookup reads the same set again in every cycle. Enabling it only in the
cycle in which the edge leaves the first lookup stage (``l1_advance``) would
bring its estimate to about 0.13 mW, if that enable meets timing at the
macro's pin. This is left to the RTL, which is frozen, and does not touch the
ratios, which hold standard-cell power only.

3.1 Final layout
----------------

The check was run again on the final layout of commit 9ba1ce3
(``make own-checks``), whose datasheet is the power document. The ratios are
listed below.

============== ========= ========= ========= =======
Ratio          TT        SS        FF        Limit
============== ========= ========= ========= =======
Idle           9.1%      11.0%     9.0%      12%
Partial load   34.2%     35.3%     34.3%     40%
Full load      12.530 mW 10.413 mW 15.922 mW
============== ========= ========= ========= =======

SS keeps the least margin on the idle ratio, 1.0 point, for the same reason
as before: leakage at 100 C is 0.266 of the 1.149 mW idle power there,
against 0.032 of 1.134 mW at TT.

4 Estimates and open items
==========================

- Every SRAM figure is an estimate, because the macros' views are typical
  only. It holds no standby power, counts a replay-queue read and write as
  two accesses, and is the same at every corner. The macros' own Liberty
  views give 6.746, 1.667 and 0.773 mW for the three windows, which are not
  used.
- The kit has one set of extraction rules, so every corner reads the same
  parasitics.
- When the FF Liberty files are read after TT, the timing tool warns 28
  times (STA-1111) that the FF views of the RVT XOR2, XNOR2 and HAxp5 cells
  group their arcs otherwise. The layout holds 752 such cells (2.2%). How
  the tool times them at FF is given in FF timing and power of the RVT XOR2
  cells, which also found the SS and FF figures here off by 2 to 3%,
  because the SPEF was read once for all three corners.
- Only the power lines of ``make check-faults`` were run (from
  ``make -n check-faults``), since the other cases need the outputs of the
  other checks in the same build folder. All four power cases were detected:
  ``power_idle_doubled``, ``power_idle_busy``, ``power_sram_enable_lost`` and
  ``power_missing``.
- The other own checks and sign-off were not run for this change, which
  touches no design file.
- The figures are those of the layout of commit 4fc7fe1. The power
  datasheet is regenerated on a later layout with
  ``make check-power power-table``, given ``LAYOUT_COMMIT`` when the layout
  was built at another commit than the checkout's.
