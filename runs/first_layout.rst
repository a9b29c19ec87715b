.. ============================================================================
.. first_layout.rst        first pass of the full RTL to GDS
.. ============================================================================

=====================================
First layout of the full RTL to GDS
=====================================

1 Runs
======

The RTL with the lookup, miss, replay and issue units complete was taken
from synthesis to GDS and the hand-off views at the starting utilization of
54% (``make final views``). The new steps after placement are the clock tree
(``cts``), global route (``groute``), detailed route (``route``), the ECO
(``eco``) and fill with the final files (``final``), followed by the GDS
merge and the views. Before the full RTL arrived, the same steps were brought
up on the incomplete RTL (18,858 cells) at a trial utilization of 40%, given
as ``UTILIZATION=0.40`` on make's command line. That trial decided how the
SRAM clock pins are handled, described in section 3.

Synthesis gave 27,344 cells, of which 7,233 are registers, and 4,188 um2 of
cell area, against about 40,000 cells and 6,500 um2 in the plan's estimate.

2 Floorplan
===========

At 54% and an aspect of 1.4 the core came to 161.9 x 115.8 um, and the
floorplan stopped::

    fakeregfile_64x64 does not fit below the banks, whose lower edge is at 32.88 um

The banks are 84 um tall and stand flush with the north edge, so the replay
macro (28 um tall, 4 um above the core's south edge, with a 2 um halo above
and below) needed a core of at least 120 um. Two settings changed. The
replay macro now stands on the core's south edge, where its pins still face
west and its obstructions (M1 to M4) leave the pins on M5 free to pass over
it. The aspect went from 1.4 to 1.38, which is still about 1.4:1 and adds
0.8 um of height, enough for the halos. The floorplan check passes on the
placed DEF.

The outline before and after the change is given below.

==========================  ==================  ==================
Setting                     Before              After
==========================  ==================  ==================
Aspect                      1.4                 1.38
Replay macro, from core     50.0, 4.0 um        50.0, 0.0 um
Core                        161.9 x 115.8 um    160.8 x 116.6 um
Floorplan                   refused             passes, 54.0%
==========================  ==================  ==================

3 Clock tree
============

The six root gates of ``u_clock_root`` and their enable flops, with the
inverters between them, are placed in a region of 12 x 4.32 um on the south
edge, centred on the ``clk`` port, before global placement. The tree is
estimated on M5 (set_wire_rc -clock) and built of BUFx12f cells with a
BUFx16f root, LVT, within 40 ps of skew.

On the trial netlist the tag and replay macros shared ``clk`` with the
registers, and the banks each had a root gate of their own. The ways of
clocking the SRAMs that were tried are compared below, at SS on estimated
wires, late side.

============================================  ==============  ==============
SRAM clock pins                               Arrival (ps)    Registers (ps)
============================================  ==============  ==============
Banks off the tree, put back unbuffered       724 to 818      245 to 315
Banks left on the tree                        256 to 313      245 to 315
Tag and replay on the nearest leaf net        323 to 371      245 to 315
Tag and replay on a leaf buffer of their own  282 to 335      245 to 315
Tag and replay left on the tree               263 to 311      245 to 315
============================================  ==============  ==============

An SRAM clock pin loads 25 fF, as much as 50 register clock pins, so a pin
hung on an existing leaf made that leaf late. A bank gate's output, put back
on the bank after the tree, was a long unbuffered wire. The flow therefore
takes off only the SRAM clock pins that share a net with registers, and
after the tree gives each such SRAM a BUFx12f beside its pins, fed from the
net above the nearest leaf buffer. A bank's gate clocks that bank alone, and
the tree builder balances that branch against the registers, so those pins
stay on. The builder here also balanced the tag and replay macros when they
were left on, about 20 ps earlier than the hung ones, so the trap that the
hanging avoids was not seen with this builder.

In the full RTL every SRAM has a gate of its own (the tag and replay macros
got leaf gates), so no pin was taken off. The routed arrivals at SS, late
side, are listed below against the registers of ``clk`` (262.7 to 289.7 ps,
mean 277.1 ps).

============================  ============
SRAM clock pin                Arrival (ps)
============================  ============
u_bank0 clk                   279.1
u_bank1 clk                   277.5
u_bank2 clk                   272.9
u_bank3 clk                   258.5
u_tag clk                     292.2
u_replay wclk, rclk           284.6
============================  ============

The constraints are read again after ``set ::clock_tree_built 1``, so that
the port budgets count from the tree's mean arrival, before the repair.

4 Stages
========

The table gives setup at SS and hold at FF after each step's repair, on
estimated wires up to global route and on extracted ones after it, for the
last run, with the grid of sections 5 and 6. Cells leave out taps (2,871)
and fillers (203,760). Times are wall times on eight threads. Synthesis took
14 s, the floorplan 5 s, the GDS merge about 60 s and each timing view 10 s,
so ``make final views`` runs from the RTL in 5 minutes. A clean build
reproduced every database and DEF bit for bit.

======  ==========  ========  =========  ========  ==========  =====  ==========  ========
Step    Setup (ps)  TNS (ps)  Hold (ps)  Overflow  Violations  Cells  Area (um2)  Time (s)
======  ==========  ========  =========  ========  ==========  =====  ==========  ========
place   +11.5       0         -4.6                             29446  4879        30
cts     +10.8       0         +6.7                             32091  5202        26
groute  +31.5       0         +7.5       21                    32795  5265        16
route   +37.2       0         +7.7                 0           32795  5265        14
eco     +37.2       0         +7.7                 0           33421  5311        16
final   +37.2       0         +7.7                 0           33421  5311        10
======  ==========  ========  =========  ========  ==========  =====  ==========  ========

The overflow counts gcell edges over the derated capacity (25% on M2 to M7);
every one of them has free tracks, and the route has no real overflow. The
final utilization is 60% (cells, taps and macros over the core). SLVT cells
are 5.2% of the total.

The path that binds after routing runs from a lane's destination register
into stage 1 of its BF16 multiplier, all logic. Setup at the tree
(+10.8 ps) reads worse than at global route, since placement estimates
price the long nets higher. Hold repair behind the tree put 2,285 buffers
in, mostly on the scan paths and the inputs, whose minimum delay is 0
against the tree's mean arrival. The global route added 704 and the ECO
626, most of them padding endpoints that met hold by only a few ps (up to
0.6% of area each), and the ECO's router rerouted the 1,287 nets that this
touched, with no violation left.

5 Grid vias
===========

The first pass, with the grid as the floorplan had it, reached GDS with
setup at +36.6 ps and hold at +7.5 ps. Sign-off's layout checks on it
(``--only placement,macros,grid,routing,antenna,clocks,drc,lvs``) passed all
but drc, which the kit's deck failed on two rules that stock blocks keep::

    FAIL  drc          3 of 5 items passed, 746 s
        fail rule/M6.W.2: 78 of 'Max. vertical width of M6 : 640nm' at (23.68, 55.08) ...
        fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Every marker stands where an M5 strap crosses an M8 strap. The grid joins
M5 to M8 by a stack of V5, V6 and V7 arrays under the 1.6 um M8 strap, whose
M6 pad is 1.54 um tall, over the 640 nm that M6 allows. The V6 array held
20 cuts and the V7 array 21, so the end cuts of V7 lay outside the M7 pad's
enclosure. The M5 to M8 connection now has at most 7 rows of cuts, which
gives an M6 pad of 0.52 um and V6 and V7 arrays of the same length.

The figures before and after the change are given below.

=========================  ==================  ==================
Figure                     20 rows             7 rows
=========================  ==================  ==================
M6 pad of the stack        0.046 x 1.536 um    0.046 x 0.522 um
V6 and V7 cuts a stack     20 and 21           7 and 7
M6.W.2 markers             78                  0
V7.M7.EN.1 markers         21                  0
=========================  ==================  ==================

The deck runs on 41 of the die's 204 windows.

6 IR drop
=========

A whole sign-off run on the first pass failed its IR drop, at the tag macro
in both nets::

    drop/VDD  5.1837 % (at most 3), 36.3 mV at u_tag_lookup.u_tag.u_macro (24.895, 24.24)
    drop/VSS  4.5667 % (at most 3), 32 mV at u_tag_lookup.u_tag.u_macro (24.895, 23.856)

That run's own analysis script was run again, with its powers (3.8 mW for
the tag macro, from the workload) and its M9 feed, on the DEF of each grid.
On the first pass it gave the same 5.18% and 4.57%. The currents showed the
tag's supply running up to 8 um along the 0.12 um M5 straps to the nearest
M8 strap, about 1.2 mA a strap, which is most of the drop. The 7-row vias
made it worse, so the M8 straps, which carry no signal, went from a pitch of
24 um to 8 um.

The worst drop of each grid is listed below, from that script on the DEF
(the first two routed, the others placed).

================================  ==========  ==========
Grid                              VDD (%)     VSS (%)
================================  ==========  ==========
20 rows, M8 pitch 24 um           5.18        4.57
7 rows, M8 pitch 24 um            5.53        5.00
7 rows, M8 pitch 12 um            2.63        3.40
7 rows, M8 pitch 12, M5 2.7 um    1.74        2.06
7 rows, M8 pitch 8 um             2.16        2.08
7 rows, M8 pitch 8 um, routed     2.18        2.09
================================  ==========  ==========

The M8 pitch of 8 um was chosen rather than twice as many M5 straps, which
would add M2 to M5 via stacks through the busy M3 and M4 at every row.
Sign-off's own power and IR checks on the last layout then passed::

    PASS  power        4 of 4 items passed, 396 s
    PASS  ir           2 of 2 items passed, 583 s
    drop/VDD  2.1777 % (at most 3), 15.2 mV at u_tag_lookup.u_tag.u_macro (24.895, 24.24)
    drop/VSS  2.0917 % (at most 3), 14.6 mV at u_tag_lookup.u_tag.u_macro (24.895, 23.856)

The SRAMs' power is an estimate, from Liberty and the figures that the
sign-off configuration gives them.

7 Sign-off
==========

On the last run, ``signoff run --only
placement,macros,grid,routing,lvs,slack,electrical,drc`` passed all eight
checks, in both modes at both corners::

    PASS  placement    4 of 4 items passed, 44 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        42 of 42 items passed, 194 s
    PASS  routing      6 of 6 items passed, 284 s
    PASS  macros       15 of 15 items passed, 295 s
    PASS  drc          3 of 3 items passed, 532 s
    figures: ... cell_area_um2=5311.4 wire_length_um=2.0091e+05 period_ns=0.943
             setup_slack_ns=0.044782 hold_slack_ns=0.007782

Sign-off's setup slack (44.8 ps) is 8 ps better than the flow's, and its
hold slack equals it. Paths into and out of the SRAMs are estimates, since
their views are typical only. The SRAMs are black boxes in drc and lvs,
taken as their LEF pins.

8 Open
======

The whole sign-off has not been run on the last layout, and its clocks
check was last run on the first pass, where it passed. The antenna check finds nothing
by construction, because the kit's LEF has no antenna rule. The timing views
leave out the bounds between ``clk`` and ``reg_clk``. The hold padding of
the global route and the ECO was kept.
