.. ============================================================================
.. spare_1200.rst        release 2.1, spare cells and leakage recovery
.. ============================================================================

==================================================
Release 2.1: spare cells and leakage recovery
==================================================

1 Layout
========

Release 2.1 is the 833 ps grade built again from its own sources (the 1.1
patched copy and ``grade/rewrites.patch``, unchanged) with the settings of
``flow/grade_1200_spare.tcl`` and three scripts after flow steps: the spare
clusters after the floorplan (``flow/spares.tcl``), their hold once the
clock tree stands (``flow/spares_hold.tcl``), and the leakage recovery on the
routed ECO database (``flow/recover.tcl``, then ``flow/recover_shift.tcl``).
The layout of this record was built from the scripts of commit 81dce7a (make
``spare-final``), and its sign-off figures are recorded in
``runs/signoff.csv`` under ``sddmm_engine_1200-spare``. The figures of
release 2.0 are those of its layout built at commit 97035f0
("Closure of the 833 ps grade (2.0)"). The clean ``make signoff`` of
commits 75d7d66 and ce18714 rebuilt this layout byte for byte, and its
sign-off there ended OPEN with 28 checks passed, the record check included
("Sign-off of releases 1.0 to 2.1 from a clean checkout").

.. image:: ../doc/layout_1200_spare.png

The picture (``make spare-picture``) shows the placed cells by unit with the
87 spare clusters ringed in magenta.

2 Spare cells
=============

The radius of 12.5 um (8.8 um in the control strip) follows from the 53 ps
that a one-gate fix may cost, as the design specification derives it in
section 9.2. The clusters stand on a lattice of each region, with sites on a
macro, halo or channel mouth moved to free rows, and 7 greedy patches for the
points that the moves left uncovered. The spare check reads the final layout.

=================================== ============================================
Figure                              Final layout
=================================== ============================================
Clusters                            87, 48 of them in the control strip
Cells                               1,227 (3.4% of 36,586 placed cells)
Area                                185.3 um2 (3.3% of 5,688 um2 of cells)
Farthest placed cell from a cluster 11.8 um outside the control strip (limit
                                    12.5), 8.4 um inside it (limit 8.8)
Spare flops in scan chains          174, in all 8 ``clk`` chains (919 or 920
                                    flops a chain, 897 or 898 in 2.0)
Clock pins added to the tree        357 (174 flops, 135 clock gates, 48 clock
                                    buffers), gated at idle behind the miss
                                    and lanes root gates
Spare cells' leakage, SS            3.0 uW full load, 3.0 uW idle
Spare clock buffers added by the    48 BUFx16f (LVT), one on the clock of each
tree builder                        cluster that holds a BUFx16f spare
=================================== ============================================

The idle cost of the spares is their leakage and the clock pins of the
cluster gates, which see an edge only while the miss or lanes branch is open.
The idle ratio at TT moved from 9.0% to 8.7%, so that cost is smaller than the
recovery's gain and is not separated.

Sign-off's structure check finds no constant output among the spares, whose
logic outputs are unconnected, so no ``[[allow]]`` entry is listed (one that
matches no finding fails the check). Its equivalence check compares the final
layout with the floorplan's netlist, written after the spares were added:
against the synthesized netlist, 69 spare flops, which hold their state in
every functional cycle, were undecided.

Sign-off's constrained check fails on the 68 chain inputs that follow a spare
flop, in both modes. In ``func`` the spare flops have no clock, because each
cluster's gate has its functional enable on the cluster's TIELO and
``scan_en`` is held at 0. This is the design's miss. In ``shift`` the gate is
open, but the sign-off timer still holds its clock output at 0 (section 2.1).
The ``func`` rows are listed in ``signoff/pending`` as the design's, to be
closed in release 2.2, and the ``shift`` rows as a fault of the timer. In
place of the ``shift`` rows, ``make spare-check-shift`` times every path out
of and into the spare flops in shift mode on the final layout::

    SHIFT PASS: 174 spare flops, 0 unclocked; 174 paths out, setup 9717.5 ps at SS, hold 10.7 ps at FF;
      174 paths in, setup 5742.6 ps, hold 13.7 ps; 0 report lines of unconstrained endpoints

2.1 Spare flop clocks in the sign-off timer
-------------------------------------------

Each cluster's gate (``spare_c<N>_gate``, ICGx1) takes its functional enable
ENA from the cluster's TIELO, its test enable SE from ``scan_en`` and its
clock from the miss or lanes branch. Its output GCLK clocks the cluster's two
spare flops through one clock buffer. By the cell's Liberty statetable the
internal latch follows ENA or SE while CLK is low, and GCLK is CLK and that
latch, so the gate passes its clock whenever SE is 1.

The values that the sign-off timer gives these pins were read on the final
layout. ``signoff run signoff/sddmm_engine_1200_spare.toml -j 4 --only
constrained`` wrote its timer scripts to ``build/signoff/spare_constrained``,
and the two at SS (``timing/func/SS/sta.tcl`` and ``timing/shift/SS/sta.tcl``)
were run as written in ``openroad``, each followed in the same session by
queries on cluster 0. The chain input behind ``spare_c00_flop1`` is
``u_lane_issue.g_slot[6].id[17]$_SDFF_PP0_/SI``. The values that
``report_constant PIN`` gave are listed below. None of these pins carries a
case value in either mode.

============================== ======== ========
Pin                            func     shift
============================== ======== ========
``spare_c00_gate/ENA``         0        0
``spare_c00_gate/SE``          0        1
``spare_c00_gate/CLK``         X        X
``spare_c00_gate/GCLK``        0        0
``clkbuf_0_spare_c00_clock/Y`` 0        0
``spare_c00_flop1/CLK``        0        0
============================== ======== ========

In shift the session printed::

    % report_constant spare_c00_gate/SE
    SE 1
    % report_constant spare_c00_gate/GCLK
    GCLK 0
    % report_edges -from spare_c00_gate/CLK -to spare_c00_gate/GCLK
    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 0.03:0.04
      v -> v 0.03:0.04
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 0.03:0.04
    CLK -> GCLK combinational
      Disabled by constant
      v -> v 0.03:0.04
    % report_checks -through spare_c00_gate/GCLK -path_delay max -format end
    No paths found.
    % check_setup -verbose -unconstrained_endpoints
    Warning: There are 174 unconstrained endpoints.

The clock property (``get_property PIN clocks``) of ``spare_c00_gate/CLK``
holds ``clk``, and that of ``spare_c00_flop1/CLK`` is empty, in both modes.
The 174 unconstrained endpoints are the same in both modes. They are the SI
pins that a spare flop drives: those of the 68 chain flops that the check
lists (the same 68 names) and those of 106 spare flops. The script's own
facts list all 174 spare flop clock pins as tied and unclocked in both modes.

The 0 comes from the timer's constant propagation, not from case analysis,
since the only case value in either mode is the one on ``scan_en``. The timer reads no logic
function for GCLK, because the Liberty gives it only a state function, and
it then takes the output of such a clock gate as 0 whenever the enable pin is
0, without reading the test pin. The spare flops' clock pins are already in
the script's list of tied pins, which it makes before the constraints are
read, while ``scan_en`` is still free. In ``func`` that value agrees with the
cell, and the miss is the design's. In ``shift`` it contradicts the cell's
function with SE at 1, so the ``shift`` rows are a fault of the timer.

The same sessions then held ENA at 1 by ``set_case_analysis``, as release
2.2 ties it. The results are listed below.

====== ======== ============================= ==============================
Mode   GCLK     Clock at                      Setup slack to the chain
                ``spare_c00_flop1/CLK``       input, SS
====== ======== ============================= ==============================
func   X        ``clk``                       0.56 ns
shift  X        ``clk``                       9.72 ns
====== ======== ============================= ==============================

Only cluster 0 was queried pin by pin. The other 86 clusters rest on the
script's list of tied clock pins and on the unconstrained endpoints above.

3 Leakage
=========

3.1 Why idle leakage is higher
------------------------------

In release 2.0 the standard cells leak 1.28 times as much in the idle window
as at full load, at TT and SS. ``make grade-leakage-table`` classes the
leakage of every instance in both windows. The kit's scan flop does leak
about 1.30 times as much with its clock low, and the 2,970 flops whose clock
stops at idle add that, but they carry 1.1% of the excess. The excess lies in
the combinational cells and the clock buffers, and it comes from how the
power report weighs leakage states: each state's weight is the product of
its pins' duties, taken as independent, so a cell whose inputs toggle is
given 0.63 to 0.82 of the library's state mean, and a steady one 1.02 to 1.04.
The full-load figure is therefore low by about 20%, and true idle leakage is
within a few percent of full-load leakage. The ratios are judged on the power
report's figures, as before.

3.2 Methods judged
------------------

Each method was judged on the global-route database of the 2.1 layout
(leakage of the standard cells at SS with the library's default activity,
setup at SS with scan_en held at 0 and global-route parasitics).

====================================== ========== ========== =================
Method                                 Leakage    Setup      Note
====================================== ========== ========== =================
none                                   0.244 mW   +38.5 ps
synthesis from RVT, repair raises      0.270 mW   +33.4 ps   30,149 cells
(through global route)                                       synthesized (+9%)
recovery pass of the repairer          0.240 mW   +20.7 ps   also removes
(``repair_timing -recover_power 100``,                       cells
others held)
scripted swap stage                    0.175 mW   +13.5 ps   like footprint
====================================== ========== ========== =================

The swap stage was taken. Its first full run judged swaps with the flow's
free ``scan_en`` and reached 0.354 mW at SS full load (own check, over the
0.35 mW bound). The leakage table showed the scan enable tree (898 buffers
and inverters, 681 SLVT) carrying 123 of those 354 uW. Both sign-off modes
hold ``scan_en`` constant, so the tree is timed in neither, and in test it
switches at the 10 ns shift clock. The stage now reads the functional
constraints with ``scan_en`` at 0 as sign-off does, takes the tree to RVT
whole, and swaps the other cells with 15 ps of setup kept at SS::

    recovery candidates: 5200 LVT and SLVT cells, 3041 others kept
    recovery: scan enable tree of 898 cells, 659 taken to RVT
    recovery: 2980 cells swapped (240 SL to R, 727 SL to L, 2013 L to R), 19 put back, setup at SS 15.1 ps from 37.6 ps
    recovery in shift: setup ss wns 131.1, hold ff wns 7.0

The flow's own reports after the stage time ``scan_en`` as a functional
input, and show its paths to the test enables at up to -28.8 ps (final
stage). Sign-off times none of them.

3.3 Results
-----------

The power check's figures (``make spare-check-power``, routed netlist and
extracted parasitics, the testbench's windows) are listed below beside 2.0's.

================================= ============ ============ ===========
Figure                            2.0          2.1          Limit
================================= ============ ============ ===========
Leakage, full load, SS            0.407 mW     0.190 mW     0.35 mW
Leakage, idle, SS                 0.522 mW     0.249 mW
Leakage, full load, TT            0.056 mW     0.021 mW
Full-load cell power, TT          14.585 mW    15.026 mW
Idle ratio TT / SS / FF           9.0 / 12.3 / 8.7 / 10.4 /    12% each
                                  8.7%         8.6%
Partial ratio TT / SS / FF        33.9 / 35.7  34.5 / 35.5  40% each
                                  / 33.8%      / 34.5%
SLVT, LVT, RVT cells              4,193 /      887 / 4,442  SLVT 25% and
                                  6,114 /      / 31,257     below 2.0's
                                  23,857       (2.4% SLVT)  12.3%
================================= ============ ============ ===========

The leakage at SS is listed below by class and flavour (``make
spare-leakage-table`` and ``make grade-leakage-table``).

================================ ========== ========== ========== ==========
Class at SS, full load           2.0 cells  2.0 (uW)   2.1 cells  2.1 (uW)
================================ ========== ========== ========== ==========
combinational SLVT               4,150      274.8      845        50.2
combinational LVT                5,417      41.9       3,664      30.2
combinational RVT                16,816     22.6       22,989     32.5
clock buffers and inverters      393        26.4       473        33.2
scan and plain flops             7,269      40.4       7,269      40.2
clock gates                      119        0.4        119        0.4
spare cells                                            1,227      3.0
standard cells                   34,164     406.5      36,586     189.8
================================ ========== ========== ========== ==========

4 Timing
========

The slack of each group on the final layouts, with ``scan_en`` held at 0
(``make grade-paths`` and ``make spare-paths``, ``PATH_STAGE=final
PATH_SCAN_HELD=1``, the flow's extraction at SS), is listed below. The
recovery spent the slack of the lane and tree groups down to its 15 ps
margin. The control groups, whose cells kept their flavours, have more
slack than in 2.0 because this placement gave them more.

============================ ============ ============
Group, worst slack           2.0          2.1
============================ ============ ============
Lane inputs to multipliers   +40.9 ps     +15.1 ps
Multiplier stage 1 onwards   +111.9 ps    +15.1 ps
Products to tree             +40.3 ps     +15.2 ps
Inside the tree              +38.0 ps     +15.1 ps
From the tag macro           +32.6 ps     +47.6 ps
Lookup and miss control      +32.6 ps     +47.6 ps
Bank reads                   +211.6 ps    +202.8 ps
Root gate enables            +379.8 ps    +362.6 ps
Lane issue and row select    +136.3 ps    +96.9 ps
Score output                 +52.8 ps     +64.6 ps
Input ports                  +28.5 ps     +47.6 ps
Output ports                 +65.2 ps     +52.0 ps
============================ ============ ============

The full sign-off of the layout gives::

    slack setup/func/SS  +18.6 ps  u_lane_array.lane_dst[34] to u_lane_array.g_lane[2].u_mul.stage1_product[14]
    slack setup/shift/SS +145.4 ps
    slack hold/func/FF   +7.2 ps   reg_wdata[5] to u_reg_bridge.hold_wdata[5]
    ir drop/VDD 2.44 %, drop/VSS 2.34 %
    SIGNOFF OPEN sddmm_engine_1200-spare (not signed off): 27 passed; open: mutants, constrained

5 Checks
========

The own checks of the final layout (``make spare-own-checks``) gave::

    SCAN PASS: 9 chains of 76 to 920 flops on the routed netlist, every scan_out bit as expected
    XPROP PASS: 6 runs on the RTL and the routed netlist, 13208 samples of 6 control outputs, none unknown after resets of 40 ns
    POWER PASS: idle 8.7%, partial 34.5% of 15.026 mW full-load cell power (routed netlist, TT, extracted parasitics);
      not judged: SS idle 10.4%, partial 35.5%; FF idle 8.6%, partial 34.5%
    UTILIZATION PASS: floorplan 55.2%, final layout 59.0%
    CLOCKS FAIL: SS clk register skew 61 ps, over 53, u_fill_path.g_beat[1].data[88]/CLK to u_bank_array.u_bank0.u_macro/clk
    VT PASS: SLVT 887 of 36586 cells (2.424%), LVT 4442, RVT 31257, at most 12.27% on the final layout
    SPARES PASS: 87 clusters (48 in the control strip), 1227 cells, 185.3 um2; farthest cell 11.8 um outside the
      control strip (at most 12.5), 8.4 um inside the control strip (at most 8.8), of 35359 placed cells
    RECOVERY PASS: 3639 swaps (SLVT->LVT 727, LVT->RVT 2407, SLVT->RVT 505); by unit logic 2980,
      scan enable tree 659; 16243 cells in the control units, on the final layout
    LEAKAGE PASS: 0.190 mW at SS full load (at most 0.35); SS idle 0.249, partial 0.198 mW
    SHIFT PASS: 174 spare flops, 0 unclocked (as in section 2)

The clock check leaves the spare flops out of its figures, since they get no
edge in ``func``. Register skew is 61 ps against the grade's derived 53 ps,
on the pair that sets 2.0's 60 ps, and stays listed. Every fault case of the
own checks is detected (``make spare-check-faults spare-check-spare-faults
spare-check-shift-fault``). The LEF abstract equals 2.0's line for line
(``make spare-compare``).

6 Not done or open
==================

- Register skew 61 ps against 53 ps, listed for 2.0 and 2.1.
- Sign-off's constrained check on the 68 chain inputs behind the spare flops.
  In ``func`` it is the design's miss, which release 2.2 closes by moving
  each cluster gate's enable to the cluster's TIEHI. In ``shift`` it is a
  fault of the sign-off timer (section 2.1), with the shift check standing
  in.
- Mutants 24 of 30, as in 2.0 (same RTL and testbench).
- The control units' flavours are those that this layout's flow gives them,
  not 2.0's cell for cell, since the cells are placed anew. The recovery check
  shows that no swap touched one.
- No metal-only fix has been made with the spares. Release 2.2 is to use them.
