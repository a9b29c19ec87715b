.. ============================================================================
.. lines_first_pass.rst        derivative's first pass to GDS and sign-off
.. ============================================================================

=====================================
Release 3.0: first full pass
=====================================

1 Runs
======

The derivative was taken from its RTL to GDS and hand-off views with the
floorplan and guides of "Release 3.0: floorplan and trial routes", then
signed off with ``signoff run signoff/sddmm_engine_256_lines.toml`` in both
modes with its mutants and coverage, and checked with the project's own
checks (``make signoff-lines`` runs all of these). Two passes were made.

============ ========= =================================================
Pass         Commit    What ran
============ ========= =================================================
First        f57efb1   flow to GDS, full sign-off run
Second       00a949c   flow to GDS, views, full sign-off run with
                       ``--record``, own checks and their fault cases,
                       floorplan check, placed equivalence, early run
============ ========= =================================================

2 First pass
============

The first pass failed one check of the sign-off command besides the record,
which needs a row of its own::

    FAIL  clocks       14 of 16 items passed, 710 s
            fail slew/func/TT: 92.203 ps (at most 60), u_tag_lookup.tag_read_upper$_SDFF_PP0_/CLK; 1 of 7737 pins over
            fail slew/shift/TT: 92.203 ps (at most 60), u_tag_lookup.tag_read_upper$_SDFF_PP0_/CLK; 1 of 7737 pins over
    SIGNOFF FAIL sddmm_engine_256_lines (not signed off): 27 passed; failed: clocks, record

The flop that selects which tag macro's word is read sat on the tag gate's
branch with both tag macros. The clock step takes an SRAM clock pin off the
tree when its net also clocks registers, and hangs it back behind a buffer
of its own after the tree is built. With one flop left on the branch, the
tree builder gave it no buffer, so the gate's ICGx1 drove the flop and both
SRAM buffers directly. The flop now takes ``clk`` and loads only when a tag
macro is read or written, which keeps its function, and the tag gate clocks
the two macros alone. The tree builder then balances that branch as it does
in the releases. This is the last RTL change of the first pass.

3 Second pass
=============

The second pass gave SIGNOFF PASS::

    PASS  clocks       16 of 16 items passed, 748 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  ir           2 of 2 items passed, 843 s
    PASS  drc          3 of 3 items passed, 943 s
    SIGNOFF PASS sddmm_engine_256_lines: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record item is not compared in a ``--record`` run, which wrote the
configuration's rows of ``runs/signoff.csv``. An excerpt of the report is in
``runs/lines_signoff_report.txt``.

The figures before and after the change are listed below. Timing is that of
the sign-off command with extracted parasitics, 5% OCV and the
specification's uncertainty and port budgets.

================================== ================ ================
Figure                             First (f57efb1)  Second (00a949c)
================================== ================ ================
Setup, func, SS                    +46.8 ps         +51.2 ps
Setup, shift, SS                                    +257.8 ps
Hold, func and shift, FF           +7.5 ps          +6.8 ps
Total negative slack               0                0
Clock slew at a register, TT       92.2 ps (1 pin)  within 60 ps
Global route overflow              3 edges          4 edges
Detailed route violations          0                0
DRC (judged rules)                 pass             pass
IR drop VDD / VSS                                   2.81% / 2.77%
Mutants caught (all draw)          26 of 30         26 of 30
Coverage                           pass             pass
Sign-off                           FAIL             PASS
================================== ================ ================

The flow's own reports of the second pass read +40.9 ps setup and +5.8 ps
hold at global route, and +42.9 ps and +7.3 ps on the final layout. The
worst setup path at SS runs inside the adder tree
(``u_lane_array.u_tree.g_node[7].u_add.sum[1]`` to
``u_lane_array.u_tree.g_node[3].u_add.stage1_small[0]``). Hold is worst at a
register port input (``reg_wdata[30]``). The IR figures rest on the
specification's macro powers, 6.0 mW for each 256x256 bank, and on the
released grid, whose M8 and M9 straps met the 3% limit at the tag macros
without a change.

4 Mutants
=========

The full draw caught 26 of 30, which meets the bar, and the control draw 19
of 20. The four survivors lie in units that the derivative leaves as
released, and they are the release 2.2 survivors of the same lines.

======== ================================== =====================================
Survivor Place                              Release 2.2 analysis
======== ================================== =====================================
13       ``add_tree.sv`` line 70            survivor 14 of 2.2
15       ``replay_queue.sv`` line 44        survivor 16 of 2.2
17       bank 0 gate enable                 survivor 18 of 2.2
20       ``clock_root.sv`` line 32          survivor 21 of 2.2
======== ================================== =====================================

In release 2.2 each of these was run in lockstep with the unmutated engine
through all twelve bench runs, and no output differed at a defined value
("Release 2.2: metal-only ECO on release 2.1", section 5). They were not run
in lockstep again on the derivative, so that statement rests on the
unchanged modules. The set-aside note counts nine mutants that change only
an SRAM's idle pins, unused reads, word order or scan mode, which the
command redraws.

5 Own checks
============

The own checks ran on the routed layout of the second pass (``make
lines-own-checks``), each with its fault cases (``make lines-check-faults
lines-check-spares-faults``). Their verdicts are listed below.

========================= ====== =====================================================
Check                     Result Figure
========================= ====== =====================================================
Scan through every chain  pass   9 chains of 76 to 957 flops on the routed netlist
X after reset             pass   6 runs, 13,208 samples of 6 control outputs
Power ratios, TT          pass   idle 6.1%, partial 31.3% of 14.810 mW full-load
                                 cell power (SS 8.7% and 32.8%, FF 6.0% and 31.2%)
Utilization               pass   floorplan 54.5%, final layout 57.4%
Clocks                    miss   register skew 76 ps at SS against 64 ps, between
                                 ``u_tag_lookup.line_valid[98]`` and
                                 ``u_miss_ctrl.parked``; tag macros clocked 31 ps
                                 after the miss entries (bound 64 ps)
Vt                        pass   SLVT 5.4% of 39,856 cells (at most 25%)
Spares                    pass   71 clusters, farthest cell 17.4 um outside the
                                 control strip (18.0) and 12.1 um inside (12.7)
========================= ====== =====================================================

Every fault case of these checks was detected (``make lines-check-faults
lines-check-spares-faults``, 25 cases). The released case that takes spare
cluster 41 out expects a cell beyond every cluster's reach, which the
derivative's overlapping clusters never leave, so it failed on the first try
with the check reporting the gap in the cluster numbering instead. The
derivative has its own case, which expects that report. No derivative case
takes out enough clusters to leave a cell out of reach, so the radius part
of the spare check was not seen to fail on this layout.

The clock miss stands in ``signoff/pending`` with its figure. The skew lies
between the lookup's valid and LRU branch and the miss entries, which the
tree builder balances only coarsely across gated branches. Every path meets
setup and hold, and the sign-off command's clocks check passes. The placed
netlist was proved equal to the derivative's RTL by the equivalence job,
and the floorplan check passed on the placed layout with its four fault
cases detected.

6 Not checked
=============

The SRAM figures rest on typical-only views and on the specification's
macro powers, so paths through the macros, power and IR drop are estimates.
The DRC deck ran on 71 of the die's 352 windows, as the command draws them.
The trial channel width of 24 um was not routed in detail.
