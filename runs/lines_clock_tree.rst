.. ============================================================================
.. lines_clock_tree.rst        register skew closure of the derivative
.. ============================================================================

=====================================================
Release 3.0: register skew of the 256-line derivative
=====================================================

1 Cause
=======

The first full pass of the derivative (commit 00a949c, rebuilt byte for
byte at 4f73b5f) left a register skew of 76 ps at SS in the own clock check,
against the 64 ps that the miss path leaves ("sddmm_engine release 3.0:
Design Specification of the 256-line derivative", section 4). The worst
pair launches at a valid bit behind the valid and LRU leaf gate and captures
at a miss entry register.

.. code-block:: text

    Clock clk
     322.78 source latency u_tag_lookup.line_valid[98]$_SDFFE_PP0P_/CLK ^
    -239.95 target latency u_miss_ctrl.parked$_SDFF_PP0_/CLK ^
      28.00 clock uncertainty
      -7.25 CRPR
    --------------
     103.58 setup skew

The clock paths of the pair were traced on the routed layout with its
extracted parasitics (``make lines-clock-branches``, which now runs on the
final layout). The table below gives each cell's output arrival at SS, late,
for the layout of 4f73b5f.

========================================= ======== ============= ======= ======
Cell                                      Master   Place (um)    Fanout  SS ps
========================================= ======== ============= ======= ======
``clkbuf_0_clk`` (root)                   BUFx16f  89.1 5.5      2       38.6
six tree buffers to ``clkbuf_leaf_4_clk`` BUFx12f  51.0 33.6     5       195.4
``u_tag_lookup.u_line_state_gate``        ICGx1    17.0 52.2     1       243.8
``clkbuf_0__08860_``                      BUFx16f  18.3 50.9     8       280.6
``clkbuf_leaf_0__08860_``                 BUFx12f  10.9 51.7     50      319.4
valid bit ``line_valid[98]``, clock pin                                  322.7
``u_clock_root.u_miss_gate`` (root gate)  ICGx1    89.7 5.3      1       72.3
``clkbuf_0__08844_``                      BUFx16f  90.1 5.8      1       102.8
five tree buffers to ``clkbuf_leaf_13``   BUFx12f  45.8 30.6     29      286.5
miss entry ``parked``, clock pin                                         288.2
========================================= ======== ============= ======= ======

At FF the same pins read 188.0 and 171.3 ps. The leaf gate stands at the
centre of its 384 registers (gate at 17.0, 52.2 um, registers centred at
19.1, 51.9 um in a box of 25 by 25 um), so its place was not the cause. The
gate's clock pin arrives at 202.7 ps at SS, while its own branch (the gate,
a BUFx16f and eight BUFx12f leaves) takes 118.6 ps to its registers'
mean. The 384 registers arrive at 318.6 to 322.7 ps, 20.1 ps after the mean
of the clock's 7,595 registers (301.2 ps). The valid and LRU branch has
nine buffer levels and the gate above its registers, the miss entries eight
levels.

The tree builder was given the clock buffers, the root buffer, a skew bound
of 40 ps and clock wires estimated on M5. It balances branches behind gates
by itself, with no setting, and it clocked this gate at its leaf level as
if the branch cost about 40 ps. Every gate of the design was measured the
same way. Of the 115 gates with registers, 108 lie between -8.7 and +9.5 ps
of the mean, and seven lie later: the valid and LRU gate (+20.1 ps), the
lane issue's first hit gate (+15.0 ps), the replay queue's write gate
(+13.8 ps), and four more at +10.0 to +10.9 ps. Taking
the valid and LRU gate out of the report left the hit gate's registers
against ``parked`` at 70 ps, so one gate alone could not close the bound.
The layout tool's own tree repair changed nothing on this tree (84.9 ps
estimated before and after).

On attempt 1 below, the flow's wire estimates at the clock step foretold
the offsets of the 288 leaf buffers of ``clk`` with an rms error of 2.8 ps
against the extracted layout (correlation 0.59). The long wires of the miss
branch were the exception: the leaf of ``parked`` read 2 ps early in the
estimate and 17 ps early after extraction.

2 Fix
=====

The clock step now measures each gate's branch against the clock's mean
arrival at the slow corner after the tree is built (flow/cts.tcl and
flow/clock_balance.tcl, settings in the clock tree section of
flow/lines_256.tcl). A gate more than 5 ps off takes another gate size
(ICGx1 to ICGx5, only where it is that far off, since a larger gate loads
``scan_en`` more), then the net higher up its own path, with or without a
clock buffer beside that net's driver, that brings it nearest the mean. A
change is kept only if no gate ends further off than the worst before it,
in up to three rounds. The first buffer of a gated branch, and then each
leaf buffer, take the size that brings their registers nearest the mean
where they are 3 ps or more off. The ECO step sizes the leaf buffers again
from the extracted wires. Root gates are never moved, and their branches'
first buffers keep their size, because they set the port budgets' mean.
Spare cells are left as placed. None of this runs for the releases, whose
settings do not ask for it, and their layouts are unchanged.

3 Attempts
==========

Each attempt was a full layout from synthesis, signed off for slack at
every corner in both modes (``signoff run --only slack,corners``) and
judged by the own clock check on the extracted layout. Attempts 1 and 2
ran from working copies that differ from the committed scripts only as
described here, and attempt 3 is commit 7dd6166, whose layout d9da2f9
leaves unchanged.

1. Gate sizes, moves and leaf sizes at the clock step. The valid and LRU
   gate became an ICGx2 clocked from ``clknet_4_0__f_clk`` through a
   buffer, and 18 gates were resized and 5 changed at the clock step. The
   skew fell to 65 ps. The worst pair was then the first hit gate's
   registers (309.5 ps) against ``parked`` (237.4 ps, early), whose leaf
   the estimate had not seen as early.
2. Attempt 1 with the sizing of each gated branch's first buffer and the
   leaf sizing again in the ECO step from the extracted wires. The ECO
   step made the leaf of ``parked`` a BUFx8 (+7.5 ps). The skew fell to
   61 ps. The leaf list there also held the four leaf buffers of
   ``reg_clk``, which were sized towards ``clk``'s mean (``reg_clk``
   insertion 80.3 to 99.4 ps at SS against 75.7 to 93.3 before).
3. Attempt 2 with the leaf list held to ``clk``. The skew is 61 ps, and
   ``reg_clk`` is back at 75.8 to 94.1 ps.

The figures of the first pass and the three attempts are listed below.

=================================== ========= ========= ========= =========
Figure                              First     1         2         3
=================================== ========= ========= ========= =========
Register skew, SS (bound 64 ps)     75.6      64.8      61.4      61.3
Register skew, FF                   43.9      39.0      40.4      40.7
Worst pair at SS, launch            LRU/valid hit 0     hit 0     hit 0
Worst pair at SS, capture           parked    parked    entry 3   entry 2
``clk`` insertion, SS (ps)          236.9-    236.8-    239.5-    239.5-
                                    322.8     310.8     309.7     309.9
``clk`` insertion, FF (ps)          137.9-    138.8-    138.4-    137.9-
                                    188.0     182.9     182.2     182.8
Setup, SS func / shift (ps)         +51.2 /   +51.0 /   +65.7 /   +76.4 /  
                                    +257.8    +263.5    +262.0    +277.1
Hold, FF func / shift (ps)          +6.8      +6.8      +6.9      +6.2
Hold, SS func / shift (ps)          not read  +29.4     +29.7     +27.2
Overflow at global route (edges)    4         4         3         1
Route violations                    0         0         0         0
=================================== ========= ========= ========= =========

The valid bit ``line_valid[98]`` now reads 299.5 ps and ``parked`` 296.8 ps
at SS (176.6 and 174.7 ps at FF). The valid and LRU gate is an ICGx2 whose
clock pin arrives at 194.4 ps, and its registers arrive at 296.6 to
301.4 ps. Hold at FF is set in every layout by a ``reg_wdata`` input into the
register bridge (bit 7, and bit 28 in attempt 3), on ``reg_clk``. Setup at
SS is set by a lane register into a multiplier in attempt 3
(``lane_dst[99]`` to ``g_lane[6].u_mul.stage1_product[14]``), and by a
multiplier into the adder tree before.

4 Not checked
=============

The clock step's estimate of a gate's offset was judged only on this
layout. The scripts were not run on the releases, whose register skew stays
listed (60 and 61 ps against 53 ps), because their layouts are frozen.
