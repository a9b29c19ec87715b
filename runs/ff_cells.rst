.. ============================================================================
.. ff_cells.rst        FF views of the RVT XOR2 and XNOR2 cells
.. ============================================================================

==========================================
FF timing and power of the RVT XOR2 cells
==========================================

1 Cause
=======

The final layout contains 740 RVT XOR2 and XNOR2 cells (500 XOR2x2, 4
XOR2x1, 229 XNOR2x2 and 7 XNOR2x1), which is 2.2% of its 33,508 standard
cells. It contains no HAxp5 and no xp5 size, because those sizes are on the
don't-use list. The record Power ratios at every corner gives 752, counted
on the earlier layout of commit 4fc7fe1. The figures below are those of the
final layout of commit 9ba1ce3.

At FF the project reads ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``.
In the kit this name is a link to
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, a library characterized in
April 2025, whereas the TT and SS files and the other FF files date from
2020. For XOR2 and XNOR2 the TT and SS views have four timing groups to
``Y``, each with a ``when`` (``A`` with ``B`` or ``!B`` and ``B`` with ``A``
or ``!A``). The FF view has the same four and, in addition, one
unconditional non-unate group from each input. HAxp5 differs in the same
way on ``SN``. The FF view also states its leakage by input state alone and
its internal power on ``VDD`` alone, where the 2020 views list ``VDD`` and
``VSS`` separately.

When a session holds more than one corner, the timing tool links every
instance to the cell of the library read first and finds, for each of that
cell's timing groups, the matching group in the other corners' views.
STA-1111 is the check the other way round::

    [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x2_ASAP7_75t_R
    A -> Y timing group combinational not found in cell
    asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120/XOR2x2_ASAP7_75t_R.

It names the unconditional FF group, which has no counterpart in the linked
TT cell. The four conditional groups are matched, so they are timed at FF
with the FF tables. The unconditional groups are dropped. The 28 lines are
the two unconditional groups of each of seven library cells, each given
twice.

2 Experiment
============

The final layout (``build/flow/final/sddmm_engine.v`` with its SPEF) was
loaded into OpenSTA sessions in ``openroad`` with 2 threads in four ways:

- FF alone, as sign-off loads it
- TT, SS and FF with one ``read_spef`` for the session, as the power check does
- TT, SS and FF, or SS and FF, with ``read_spef -corner`` for each scene, as
  the flow does
- SS and FF from the flow's own database in the layout tool, as the flow
  runs it

Each session read ``constraints/func.sdc`` and propagated the clocks. The
reports were taken with these commands::

    report_edges -from _29348_/A -to _29348_/Y
    report_net -scene FF _09034_
    report_checks -path_delay min -scenes FF -through _29348_/Y
    find_timing_paths -path_delay min -scenes FF -through $pin
    read_vcd -scope activity_dump/bench/dut build/checks/power/full.vcd
    report_power -scene FF
    report_power -scene FF -instances [get_cells -filter {ref_name =~ XOR2*_ASAP7_75t_R || ref_name =~ XNOR2*_ASAP7_75t_R}]

``_29348_`` is an XOR2x2 on the hold path from
``u_tag_lookup.tag_hold[13]`` to ``u_tag_lookup.lru_write_valid``, and
``find_timing_paths`` was run for each of the 740 output pins. The
partial-load and idle dumps of the power check were also reported with one
SPEF for each scene. A timing session took 2 to 3 minutes and a power
session on the full-load dump 4 to 8 minutes.

3 Results
=========

The figures at FF are listed below. Timing rows in the middle column come
from the flow's SS and FF session and power rows from a TT, SS and FF
session. A TT, SS and FF session with one SPEF for each scene gave the same
timing figures.

===================================== ============== ============== ==========
Figure at FF                          One SPEF,      SPEF for each  FF alone
                                      TT SS FF       scene
===================================== ============== ============== ==========
XOR2x2 timing groups from A to Y      2 of 3         2 of 3         3 of 3
Net load of ``_29348_`` (fF)          0.775-0.919    0.850-0.994    0.850-0.994
Hold slack through ``_29348_`` (ps)   104.58         107.20         106.82
Worst hold slack (ps)                 6.72           7.12           7.12
Worst hold through the 740 cells (ps) not run        33.22          33.22
Largest gain through one cell (ps)    not run        4.32           0
Full-load cell power (mW)             15.922         16.346         16.346
Internal (mW)                         10.139         10.149         10.149
Switching (mW)                        5.767          6.181          6.181
Leakage (mW)                          0.0154         0.0154         0.0154
The 740 cells, internal (mW)          0.2301         0.2306         0.2306
The 740 cells, leakage (nW)           115            115            115
===================================== ============== ============== ==========

The arcs of ``_29348_`` read as follows at FF alone and in the flow's
session (SS early and late, then FF early and late). The unconditional group
is missing from the second and gives the faster fall at FF alone::

    FF alone                          SS and FF, SPEF for each scene
    A -> Y combinational              A -> Y combinational
      Condition: B                      Condition: B
      ^ -> v 19.53:20.65                ^ -> v 40.80:43.43:19.53:20.65
    A -> Y combinational
      ^ -> v 19.13:20.73

The power check's own sessions are the first column, and they give its
figures exactly (15.922 mW at FF, 10.413 mW at SS and 12.530 mW at TT).
The 740 cells draw their FF internal power and leakage in every session.
At TT they would draw 0.161 mW and 109 nW. Their arcs are timed with FF
tables, but only through the conditional groups.

The power check is low at FF for another reason. With one SPEF in a session
of three scenes, the loads at SS and FF come out close to those of TT, the
first scene. On the net of ``_29348_`` the total reads 0.775-0.919 fF at FF
and 0.786-0.918 fF at TT, where the wire is 0.321 fF and the FF pin
0.529-0.673 fF. The FF full-load figure is 0.424 mW (2.7%) low and the SS
figure (10.217 mW with one SPEF for each scene) 0.196 mW high. TT is
unchanged, so the judged ratios stand. The unjudged ratios move by 0.1
point at most (SS idle 11.1%, partial 35.4%, FF idle 8.9%, partial 34.2%).

The flow reads one SPEF for each corner, so its loads are right. Its hold
repair and its +7.1 ps at FF see the cells through their conditional groups
only. In the FF view the unconditional group can be faster. On XNOR2x1 it
carries the inverting delay for both edges (10.9 ps against 17.1 ps for
``A`` rising at 10 ps and 1.44 fF), so sign-off can read up to 4.3 ps less
hold slack through such a cell than the flow. This was seen on 188 of the
740 output pins, by 0.9 ps on average and 4.32 ps at most (``_35167_``).
The least hold slack through any of the cells is 33.22 ps in both, and the
worst hold path (``u_fill_path.g_beat[1].data[240]`` to the ``SI`` pin of
``g_beat[0].data[240]``) holds none of them.

Sign-off loads the FF libraries alone, so the FF cells are the linked cells
and all their groups are timed with FF tables. Its log holds no STA-1111.
Its +6.9 ps is on the same endpoint and rests on its own extraction and its
own copies of the sequential libraries, which were not compared with the
flow's. Sign-off reports power at TT only.

4 Open item
===========

The RVT XOR2 and XNOR2 cells (740 on the final layout, no HAxp5) are
included correctly at FF in the hold figures and in the FF power. STA-1111
means that the kit's 2025 FF view has one unconditional timing group per
input that the 2020 TT and SS views lack. A session with several corners
drops that group and times the four conditional groups with FF tables,
while power uses the FF view's own internal power and leakage. Sign-off
times all groups, so its +6.9 ps hold includes them fully. The flow's +7.1 ps
is also right, because no path near the limit passes these cells (33.2 ps
at least). The flow can read up to 4.3 ps more hold slack through one of them than
sign-off does. The FF power figure is low for a separate reason. The power
check reads the SPEF once into a session of three scenes, so SS and FF get
loads close to TT's. Read once for each scene, full load is 16.346 mW at
FF (not 15.922 mW) and 10.217 mW at SS (not 10.413 mW). TT and the judged
ratios are unchanged. The power check should read the SPEF with
``-corner`` for each scene, as the flow does.

5 Fix and not checked
=====================

The power check now reads the SPEF once for each corner
(``scripts/power_report.tcl``), so that SS and FF get their own loads. The
TT figures and the judged ratios do not move. The corrected SS and FF
figures of both releases come from the clean ``make signoff`` recorded in
Release sign-off from a clean checkout, and the power datasheet was written
again from it.

The following was not checked.

- Setup at FF, where an unconditional group can be slower, was not looked at.
- The DEF was not read, because the SPEF carries the wiring that the timing
  and power need.
- The first column's timing through each of the 740 cells was not run.
