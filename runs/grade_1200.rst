.. ============================================================================
.. grade_1200.rst        closure of the 833 ps grade
.. ============================================================================

==================================
Closure of the 833 ps grade (2.0)
==================================

1 Grade
=======

Release 2.0 is the function of release 1.1 closed at 833 ps at SS, 0.63 V,
100 C, with 5% OCV and hold at FF, on the released die, core and pins. Its
sources are the 1.1 patched copy with ``grade/rewrites.patch`` applied over
it (``make grade-source``, in ``build/grade/src``), and it runs the released
flow in ``build/grade`` with the compute period of 833 ps in both modes
(``SDDMM_CLK_PERIOD_PS``), its settings file ``flow/grade_1200.tcl`` and the
1.0 floorplan's die and signal pins. Its sign-off configuration is
``signoff/sddmm_engine_1200.toml``.

The shared scripts take the grade's settings only from the environment: the
constraints read ``SDDMM_CLK_PERIOD_PS`` (943 ps when it is unset), the
settings file is read over ``flow/config.tcl`` only when ``FLOW_SETTINGS``
names one, and the floorplan copies the released die and pins only when the
settings name a DEF. With these scripts, make rebuilt 1.0 and 1.1 in the
working build, and the synthesized netlist, every stage's DEF, the final DEF
and the routed netlist of 1.0 and the final DEF and routed netlist of 1.1
came out byte for byte as before (``sha256sum -c`` of the earlier sums).

The figures below come from the working build. The grade's layout of the
rewrites was built at commit 97035f0 and its sign-off and own checks were run
at commits 8fd022d to 381498c, none of which changes the layout's sources,
scripts or settings. The clean
``make signoff`` of the release rebuilt it ("Sign-off of releases 1.0, 1.1
and 2.0 from a clean checkout").

2 Start: release 1.1 at 833 ps
==============================

The 1.1 RTL was first run at 833 ps with the settings of release 1.x through
global route, synthesized at 833 ps with all three flavours. The 20 worst
endpoints of each group were taken as in the worst-path record of 1.x
(Worst paths and a guided lane placement, section 1.2) with ``make
grade-paths``. Skew is the capture clock's arrival less the launch clock's
with the reconvergence credit, and the flavours are those of the cells on the
20 paths.

=============================== ======= ======= ===== =============== ==== ==== ====
Group, global route             Worst   20th    Depth Skew            LVT  RVT  SLVT
                                (ps)    (ps)          (ps)
=============================== ======= ======= ===== =============== ==== ==== ====
Lane inputs to multipliers         32.1    49.1 15-23 -36 to -25       40%   8%  53%
Multiplier stage 1 onwards         84.1   129.9 11-14 -22 to -16       52%  26%  22%
Products to tree                   35.1    73.0 15-18 -23 to -11       52%  12%  35%
Inside the tree                    32.4    38.5 16-25 -38 to -19       51%   7%  42%
From the tag macro                 34.6    86.6 10-14 -116 to -24      21%   3%  77%
Lookup and miss control            29.4    63.3 10-23 -116 to -18      28%   2%  70%
Bank reads                        186.6   234.5 2     -36 to -35        0% 100%   0%
Root gate enables                 350.3   487.2 1     -250 to -145      0% 100%   0%
Lane issue and row select         126.9   151.4 8-12  -28 to -26       16%  33%  51%
Score output                       30.9    50.2 9-18  -35 to 0         26%  23%  52%
Input ports                        19.5    47.2 1-11                    8%  40%  52%
Output ports                       62.2    86.0 3-4   -48 to 1         39%  50%  11%
=============================== ======= ======= ===== =============== ==== ==== ====

At placement, with ideal clocks, every group met with at least 23 ps. The
plan had projected -80 to -100 ps on the lanes and -47 ps behind the tag
macro from the 1.x layout, whose cells were mostly RVT. Synthesis at 833 ps
gives the cones that the paths name LVT and SLVT cells (40 to 77% SLVT on
the lane, tree, tag and port paths) and leaves the rest RVT: the whole
netlist held 11.2% SLVT (1.1: 5.9%). Routed, this start met setup by
+32.7 ps and hold by +7.4 ps in sign-off, with every check but the mutant
check passing, and its tag macro was clocked 22 ps after the miss entries.
The groups that the plan and its review name still needed their answers, so
each got one, with the Vt choice left to synthesis.

3 Rewrites
==========

Seven units were rewritten at fixed latency (design plan, section 8.1), by
critical-path-driven rewriting proved by sequential equivalence ("Dr. RTL:
Autonomous Agentic RTL Optimization through Tool-Grounded
Self-Improvement", sections 2 and 4). Each was first synthesized in the whole
engine at 833 ps against the 1.1 unit, with the SRAMs timed as the layout
flow times them. The lookup's figures are means over four seeds of
synthesis, because one run moves by more than the change.

============================== =================== =================== ============
Group in synthesis             1.1                 Rewrite             Depth
============================== =================== =================== ============
From the tag macro (mean)      +13.9 ps            +22.9 ps            14-17, 12-16
``edge_*`` inputs              +77.8 ps            +278.7 ps           9, 4
``src_*`` inputs               +92.5 ps            +197.6 ps           7, 3
``score_ready``                +8.4 ps             +71.1 ps            8, 5
``axi_arready`` to the gate    +145.8 ps           +201.7 ps           3, 2
``axi_r*`` inputs              +60.3 ps            +164.4 ps           6, 4
============================== =================== =================== ============

The lookup's late select was only partly kept by synthesis, which flattens
and rebuilds the logic (review finding RV-8). The score data and the AR
address keep their clock gates, whose enables are now one select from the
port. An enable multiplexer in their place, as the plan had it, left the
93-load select net of ``score_ready`` unbuffered in synthesis (-108 ps) and
clocked the 64 data flops in every idle cycle, and holding registers with an
output multiplexer made the adder tree the latest path (-143 ps).

``make grade-proofs`` proves each rewritten unit equal to its 1.1 unit from
the end of a reset with scan off, and ``make grade-proof-faults`` shows a
damaged copy of each fail.

============= ======== ========== ==================================== =========
Unit          Proof    Time (s)   Fault case                           Its proof
============= ======== ========== ==================================== =========
tag_lookup    exit 0   8          ``lookup_stale_compare``             exit 1
score_output  exit 0   2          ``ports_score_stall_load``           exit 1
miss_ctrl     exit 0   3          ``ports_ar_stall_load``              exit 1
fill_path     exit 0   2          ``ports_r_count_without_ready``      exit 1
edge_input    exit 0   2          ``ports_edge_count_without_ready``   exit 1
src_buffer    exit 0   3          ``ports_src_beat_without_ready``     exit 1
csr           exit 0   6          ``ports_counter_clear_lost``         exit 1
============= ======== ========== ==================================== =========

``make grade-unit`` runs the rewritten units in lockstep with their 1.1
units and compares every output in every cycle. The lookup bench covers a
fill completing or failing at every offset from -2 to +3 cycles against an
edge entering each lookup stage, each with the queue full, the hit FIFO
full, a flush and a tag write to the same set, then seeded random traffic:
three seeds of 215,000 cycles and one four-state run of 35,000, with no
mismatch and no coverage hole. Its fault case gives 28,194 mismatches. The
port bench runs three seeds of 20,000 cycles with score, AR, R, edge and
source stalls at every offset and resets during traffic, with no mismatch,
and each of its six fault cases fails. The locked testbench passes all 12
runs on the grade's RTL at 833 ps (``signoff run --only lock,design,bench``),
at 8.000 cycles per edge.

4 The grade's layout
====================

The groups of the grade's routed layout are listed below, with propagated
clocks and with ideal clocks (``make grade-paths PATH_STAGE=final``, and
``PATH_IDEAL=1``).

=============================== ======= ======= ===== =============== ==== ==== ==== =======
Group, routed                   Worst   20th    Depth Skew            LVT  RVT  SLVT Ideal
                                (ps)    (ps)          (ps)                           (ps)
=============================== ======= ======= ===== =============== ==== ==== ==== =======
Lane inputs to multipliers         40.9    57.9 15-19 -29 to -21       45%   4%  50%    70.9
Multiplier stage 1 onwards        111.9   136.5 10-14 -26 to -18       48%  34%  17%   137.8
Products to tree                   40.3    73.0 16-20 -30 to -20       17%   7%  76%    53.7
Inside the tree                    38.0    48.8 16-24 -30 to -15       35%   3%  62%    54.7
From the tag macro                 32.6    97.3 8-14  -105 to -24       7%   5%  88%    53.1
Lookup and miss control            32.6    85.7 8-22  -105 to -21      10%   5%  85%    53.1
Bank reads                        211.6   243.3 2     -48 to -47       12%  88%   0%   243.3
Root gate enables                 379.8   490.8 1     -243 to -140      0% 100%   0%   631.1
Lane issue and row select         136.3   161.5 9-10  -34 to -33       21%  35%  44%   161.9
Score output                       52.8    81.3 17-20 -27 to -1        19%  15%  66%    64.7
Input ports                        28.5    71.3 1-13                    2%  38%  60%   110.9
Output ports                       65.2   102.0 3-4   -37 to 0         28%  51%  21%   103.0
=============================== ======= ======= ===== =============== ==== ==== ==== =======

The worst path from the tag macro ends in ``u_edge_input.count``, through the
hit and ``head_take``. The six macros stand where the 1.0 floorplan puts
them, as the picture ``doc/layout_1200.png`` shows: the bank reads keep
212 ps, and the paths from the tag macro run to units placed beside it in
the south-west corner, so no path asks for a macro to move. With ideal clocks the miss path leaves 53 ps of the
763, so it takes about 710 ps, and that sets the grade's register skew and
tag macro targets at 53 ps (design plan, section 8.2). The layout's
figures at SS are listed below, from ``make grade-check-clocks``.

================================ ========== =================== ==============
Figure                           Target     SS                  FF
================================ ========== =================== ==============
Register skew, ``clk``           53 ps      60 ps (missed)      32 ps
Tag macro after the miss entries 53 ps      +25 ps              +13 ps
Root gate lead                   463 ps     220 to 253 ps       124 to 145 ps
Port register offset             41 ps      10 ps               6 ps
================================ ========== =================== ==============

The register skew of 60 ps lies between a fill data register
(``u_fill_path.g_beat[1].data``) and the clock pin of bank 0, which the
bank's root gate clocks ahead of the fill registers. Three layouts were
built to meet it, each from the clock tree on, and judged on the routed
layout with extracted parasitics.

=================================== ========== ============ =============================
Layout                              Register   Setup, flow  Worst pair
                                    skew (SS)  (ps)
=================================== ========== ============ =============================
Release tree settings (taken)       60 ps      +28.5        fill data to bank 0
Tree skew bound 20 ps (40)          68 ps      +33.8        lane issue to lane write
                                                            pointer
Bank macros one buffer later        89 ps      +32.0        bank 1 to lane register
=================================== ========== ============ =============================

The banks are both the capture of the fill data and the launch of the lane
reads, so moving their clock trades one pair for the other, and a tighter
tree lengthened the insertion delay and with it the OCV part of the skew.
The target stays open in ``signoff/pending`` with its best figure of 60 ps.
Every path meets setup and hold at every corner.

5 Sign-off and own checks
=========================

The full sign-off of the grade's layout (``signoff run
signoff/sddmm_engine_1200.toml --record``) passed 28 checks and wrote the
grade's rows of ``runs/signoff.csv``. In the clean ``make signoff`` of
1e6a3a6 ("Sign-off of releases 1.0, 1.1 and 2.0 from a clean checkout",
excerpt in ``runs/grade_signoff_report.txt``) it ended SIGNOFF OPEN with 29
checks passed, the record among them, and only the mutant check open
(section 6).
The own checks (``make grade-own-checks``) passed but for the clock check
(section 4), which is listed as open.

==================================== ============================= ==========================
Figure                               Grade                         Release 1.1
==================================== ============================= ==========================
Setup at SS, ``func``                +29.7 ps                      +45.5 ps
Setup at SS, ``shift``               +152 ps                       +195 ps
Hold, every corner                   +7.7 ps (FF)                  +6.9 ps (FF)
Worst setup path                     ``axi_rvalid`` to a beat gate lane product to the tree
IR drop per rail                     2.43% VDD, 2.34% VSS          2.16% VDD, 2.08% VSS
Frozen outline, pins, order          0 changes                     frozen placement (ECO)
Synthesized, placed cells            27,593, 34,164                27,520, 33,742
SLVT share                           12.3%                         4.1%
Full-load cell power, TT             14.585 mW                     12.613 mW
Idle / full load, TT                 9.0% (SS 12.3%, FF 8.7%)      9.0% (SS 11.1%, FF 8.9%)
Partial / full load, TT              33.9% (SS 35.7%, FF 33.8%)    34.6% (SS 35.7%, FF 34.6%)
Scan, X after reset, Vt, utilization pass                          pass
==================================== ============================= ==========================

The idle ratio at SS, 12.3%, lies above the 12% that is judged at TT,
because LVT and SLVT cells leak most at 100 C.

``make grade-check-faults`` ran every fault case of the own checks on the
grade's layout, and each was detected with its message, the new case of the
tag macro's clock (``tests/cases/clocks_tag_macro_late.awk``) among them.
On the grade the register skew already fails before the late-launch case
damages it, so that case shows less there than on release 1.x. The own
checks take the clock check's failure as open because ``signoff/pending``
lists it (``own:sddmm_engine_1200:clocks``). That listing was seen to fail
without its row, and with a row for a check that passes.

6 Mutants
=========

The full draw caught 24 of 30 against 26 needed, and the control draw
passed. Survivors 14, 16, 18 and 21 change the same lines as the release 1.x
survivors (Mutant survivors of the frozen RTL, section 1), in units that the
grade does not rewrite: the tree's hold load, the replay write gate, the bank
0 gate and the lanes gate. Survivors 8 and 10 lie in units that the grade
rewrites, and the check's mutant list gives them as follows.

- Survivor 8 (``score_output.sv``, line 195) inverts ``~rst_n`` in
  ``load_if_ready | ~rst_n``, the reset term of the output gate's enable in
  the arm of ``score_ready`` high.
- Survivor 10 (``fill_path.sv``, line 194) holds ``next_bank_match`` of bank 1
  at 1 in ``next_valid & next_bank_match``, so that ``bank_request[1]``
  follows ``next_valid``. The grade rewrites the skid buffer of ``fill_path``
  and leaves this line as in 1.1, where the same mutant was survivor 8 of
  release 1.0.

``make grade-survivor-proofs`` applies each survivor to the grade's own unit
(``tests/cases/survivor_8_score_output.sed`` and
``tests/cases/survivor_10_fill_path.sed``) and runs it through the
sequential equivalence job of the rewrites against the unmutated grade unit.
It then proves the same pair again with the differing output masked on both
sides (the ``_masked.sed`` cases), which shows that nothing else differs.
The job holds ``rst_n`` low for three clock edges and reports a difference
by its frame. In the traces of the two differences, written by a rerun of
each job with a trace file, ``rst_n`` rises in frame 6. The clock then rises
in frames 7 and 9 for survivor 10, and not before frame 7 for survivor 8.
The cycle below counts the clock edges taken after ``rst_n`` rises, so
cycle 0 ends at the first edge out of reset.

The four runs gave the results below.

================================================ ==== =========================== ============
Run                                              Exit Result                      Cycle
================================================ ==== =========================== ============
Survivor 8 against ``score_output``              1    ``score_data[0]`` differs   0 (frame 7)
Survivor 8, ``score_data`` zero while            0    equal                       none
``score_valid`` is low, on both sides
Survivor 10 against ``fill_path``                1    ``bank_request[1]`` differs 2 (frame 10)
Survivor 10, ``bank_request[1]`` zero on both    0    equal                       none
sides
================================================ ==== =========================== ============

Survivor 8 leaves the output register unloaded in reset while
``score_ready`` is high, so ``score_data`` still holds its power-up value in
cycle 0. After reset the register reloads from the send slot in every cycle
with ``score_ready`` high, also with ``score_valid`` low. The masked proof
shows that every other output of the unit, and ``score_data`` in every cycle
with ``score_valid`` high, equal those of the unmutated unit. The engine's
``score_data`` is the unit's own output and its ``score_valid`` is the unit's
gated by ``port_rst_n``, so the engine's ports differ only in ``score_data``
while ``score_valid`` is low. The mutant check compares outputs in every
cycle, valid or not, and the locked testbench reads ``score_data`` only with
``score_valid`` high, so the survivor stays listed.

Survivor 10 raises ``bank_request[1]`` in every cycle in which a fill word is
due for another bank. The first edge out of reset raises ``axi_rready`` and
the second takes a beat, so cycle 2 is the earliest. The masked proof shows
that the unit's writes (``write_valid``, ``write_bank``, ``write_address``
and ``write_data``) and every other output are unchanged. In the engine
``bank_request`` goes only to the clock root, where it is registered as the
bank gate enables, so bank 1 is clocked during fill writes to other banks
with its chip enable low, unless a read of bank 1 falls in the same cycle.
No port of the engine changes, and the cost is the power of those clock
edges.

All four runs are proofs of a unit alone. The effect at the engine's ports
follows from the connections given above and was neither proved nor
simulated on the whole engine.

7 Views
=======

``make grade-views grade-compare`` writes the grade's views and compares
them with those of the releases. The LEF abstract equals 1.0's and 1.1's
line for line. In the Liberty model at SS, 3,134 tables of 1,591 arcs moved
by 1 ps or more against 1.1's. The minimum ``clk`` period falls from 909.7
to 795.0 ps and the longest ``clk`` clock tree path from 325.4 to 313.7 ps.
The setup arcs of the rewritten ports fall most (``score_ready`` by up to
163 ps, ``src_valid`` 134 ps, ``edge_valid`` 131 ps), and the output arcs
move by up to 323 ps at the tables' largest loads, mostly faster, because
the output paths now use stronger cells (``score_data``, ``axi_araddr``,
``axi_rready``). Every moved table is listed in ``build/grade/views_compare.txt``.

8 Not run
=========

No engine-level lockstep of the new survivor 8 was run. The grade's layout
was built at one placement seed. The SRAM timing, power and IR figures are
estimates, as in release 1.x. The plan's enable multiplexers for the score
data and the AR address were replaced by selected enables, as section 3
gives.
