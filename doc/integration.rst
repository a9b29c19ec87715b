.. ============================================================================
.. integration.rst        notes for placing the macro in the accelerator
.. ============================================================================

=======================================
sddmm_engine: Integration Notes
=======================================

1 Block
========

The sddmm_engine is one flat ASAP7 hard macro with four 256x128 data banks,
a 64x28 tag macro and a 64x64 replay queue inside. The accelerator places 32
copies of it. Each copy has a compute clock pin, a register port and an
AXI4 read master, and no signal passes from one copy to another. The block
is timed alone at 943 ps at SS (0.63 V, 100 C) with 5% OCV, with hold also
at FF, in the functional and scan shift modes.

What is seen at the ports and registers is specified in the Interface
Specification, which these notes cite rather than repeat. Figures that
follow the layout stand in one table per topic. Unless a table says
otherwise, they come from the layouts of commit 57d5df9, the project's own
checks on them and the sign-off of that commit's clean ``make signoff``, and
they are refreshed with each final layout. The other figures are fixed by
the specifications and the constraints.

2 Outline and pins
==================

2.1 Outline
-----------

The macro is a rectangle with its origin at the lower left corner. Its
standard cells stand in a core 1.08 um inside the outline on each side.
Every edge carries pins, so copies cannot abut and each copy needs a routing
channel on all four sides. A copy may be mirrored (MX, MY or R180), and its
pins and supply straps then move with it. The strap pattern is not
symmetric about the centre. A copy must not be turned by 90 degrees, which
would turn its gates across those of the top.

The outline of the last layout is listed below.

================================ ==========================
Figure                           Value
================================ ==========================
Outline                          169.02 x 121.23 um
Area                             20,490 um2
Core                             166.86 x 119.07 um
================================ ==========================

2.2 Signal pins
---------------

Pins stand on the edges given in the Design Specification, section 6.3,
on M5 on the north and south edges and on M4 on the east and west edges.
Each pin is a shape of 0.024 x 0.084 um that touches the outline. The pins
are centred on the kit's M4 and M5 tracks (0.048 um pitch, 0.012 um offset)
and stand at least two tracks (0.096 um) apart. A copy placed with its
origin on a multiple of 0.048 um in both axes keeps its pins on the top's
tracks, provided the top uses the same track offsets.

The pins of the last layout stand as listed below, as distances along the
edge from the lower left corner.

============================== ===== ====== ===== ========================
Pins                           Count Edge   Layer Position (um)
============================== ===== ====== ===== ========================
AXI read                       309   north  M5    x = 17.87 to 78.06
Source rows                    258   north  M5    x = 112.52 to 153.90
Edge stream                    66    west   M4    y = 13.07 to 29.96
Score stream                   66    east   M4    y = 7.88 to 25.07
Register port (reg_*)          75    south  M5    x = 21.32 to 44.36
clk and rst_n                  2     south  M5    x = 67.69 to 67.79
scan_in[0] to scan_in[6]       7     south  M5    x = 0.78 to 1.36
scan_in[7] and scan_in[8]      2     south  M5    x = 168.11 to 168.20
scan_en                        1     south  M5    x = 101.77
scan_out[0] to scan_out[8]     9     south  M5    x = 83.72 to 85.55
============================== ===== ====== ===== ========================

Signals inside the block use M1 to M7, and its supply mesh uses M8 and M9.
The abstract blocks each of these layers over the whole outline
(section 8), so the top routes nothing across a copy and reaches each pin
from outside the outline.

2.3 AXI port
------------

The burst length, size and type are constant and are tied at the top
(Interface Specification, section 4). Each copy issues at most eight bursts
at a time with IDs 0 to 7, so the interconnect must tell the copies apart by
port, not by ID. ``rst_n`` is the port's ARESETn.

3 Power
========

3.1 Supply pins
---------------

``VDD`` and ``VSS`` are block pins on M9, made of the straps of the block's
mesh. The straps run north to south and end 1.07 um inside the outline, so
the top cannot meet them at the edge. The top must connect to each strap
with M9 straps laid over the block's straps across the copy.

The straps of the last layout are listed below, with k from 0 to 6.

========= ======== ========== ============================ ==================
Net       Straps   Width      x (um)                       y (um)
========= ======== ========== ============================ ==================
VSS       7        1.6 um     6.28 + 24 k to 7.88 + 24 k   1.071 to 120.159
VDD       7        1.6 um     8.88 + 24 k to 10.48 + 24 k  1.071 to 120.159
========= ======== ========== ============================ ==================

3.2 Static IR drop
------------------

The specification limits the static drop to 3% per rail. In a hierarchy the
drops of the levels add, so the limit holds for the whole path from the
top's supply to each cell, and the top's share is what the block leaves. The
block's drop was analysed by sign-off with each rail fed at its seven M9
straps, at TT and 0.70 V, with the power of the full-load workload. The SRAMs
drew the power of their typical views (3.9 mW for each bank, 3.8 mW for the
tag macro and 1.7 mW for the replay queue), which is above the
specification's figures, so the drop is an estimate on the high side.

The power and drop of the last layout are listed below. The share left to
the top is the drop that the top's grid may add between its supply and the
block's M9 straps of each copy.

================================== =====================================
Figure                             Value
================================== =====================================
Power of one copy at full load     33.4 mW, 1.63 W per mm2 of outline
Power of 32 copies at full load    1.07 W
VDD drop in the block              2.16% (15.1 mV), at the tag macro
VSS drop in the block              2.08% (14.6 mV), at the tag macro
VDD drop left to the top           0.84% (5.9 mV)
VSS drop left to the top           0.92% (6.4 mV)
================================== =====================================

4 Clocks and port timing
========================

4.1 Clocks
----------

``clk`` runs at 943 ps and ``reg_clk`` at 10 ns, asynchronous to each other.
In scan shift both run at 10 ns. The block generates and forwards no clock.
The top should balance each copy's ``clk`` pin as a sink with the block's
insertion delay (section 4.3), so that the top's registers that face a copy
are clocked at the block's mean arrival.

4.2 Port budgets
----------------

Each port path has a share of its clock period outside the block, counted
from the mean clock arrival at the block's registers. The path in the top,
from its launching register to an input pin or from an output pin to its
capturing register, must fit in that share, together with the top's skew
to the block's mean arrival. The shares are listed below.

============================ ========= =========================================
Ports                        Clock     Share outside the block
============================ ========= =========================================
Edge stream                  clk       40% (377 ps)
Source rows                  clk       45% (424 ps)
AXI read                     clk       55% (519 ps)
Score stream                 clk       45% (424 ps)
Register port                reg_clk   5 ns
Scan chains 0 to 7           clk       40% (377 ps, and 4 ns in shift)
Scan chain 8                 reg_clk   4 ns
scan_en, in shift            both      4 ns against each clock (section 7)
============================ ========= =========================================

``rst_n`` and ``reg_rst_n`` have no share. Each is bounded inside the block
to one ``clk`` period from its pin to its synchronizer.

4.3 Insertion delay and skew
----------------------------

The clock figures of the last layout are listed below. Mean arrival is the
mean clock latency from the clock pin to the registers, as sign-off reports
it. The arrival range comes from the project's clock check on the same
layout. Port register spread is the largest distance of a register on a port
path from the mean, as sign-off reports it. The Design Specification,
section 5.1, bounds it at 5% of the period (47 ps for ``clk``). The clock
tree path is what the Liberty models hold, without derates, for a clock pin
with no input slew. The minimum period includes the 28 ps setup uncertainty
and the 5% derate of the block's constraints.

======================================= ===================== ==================
Figure                                  clk                   reg_clk
======================================= ===================== ==================
Mean arrival at SS                      255.7 ps              58.0 ps
Mean arrival at TT                      186.6 ps              42.7 ps
Mean arrival at FF                      148.6 ps              34.2 ps
Arrival range at SS                     219.1 to 292.3 ps     51.6 to 64.9 ps
Port register spread at SS              11.6 ps               0.5 ps
Port register spread at FF              7.8 ps                0.7 ps
Clock tree path in the SS model         214.6 to 259.1 ps     41.7 to 45.9 ps
Clock tree path in the FF model         127.4 to 154.4 ps     26.2 to 28.9 ps
Minimum period in the SS model          884.5 ps              513.6 ps
======================================= ===================== ==================

5 Resets
========

Both resets are asserted asynchronously and released inside the block, each
through two flops of its own clock. Their effects, minimum lengths and
release timing are specified in the Interface Specification, section 8. The
top must meet the rules below.

- At power-up both resets are asserted, and ``rst_n`` is released no earlier
  than 40 ns after ``reg_rst_n`` was asserted.
- Each reset is held for at least 40 ns, alone or together with the other.
- Both clocks run while either reset is asserted, because the flops behind
  the synchronizers are reset synchronously and the minimum lengths count
  clock edges.
- The interconnect's side of each copy's AXI port is reset with that copy's
  ``rst_n``.

Each copy releases its reset through a synchronizer of its own, so copies
that share one reset may leave it one ``clk`` cycle apart. The top must not
rely on copies starting in the same cycle.

6 Programming
=============

The registers are specified in the Interface Specification, section 6, and
normal operation and the flush in section 7. After reset, software sets a
copy up as follows.

1. Write FEATURE_BASE_HI and FEATURE_BASE_LO. The feature table must start
   on a 128-byte boundary, because FEATURE_BASE holds no bits below bit 7.
2. Write CTRL with ENABLE at 1.
3. Start the source row and edge streams, and keep the score stream
   draining.

Between graph layers software runs the sequence below. A flush waits until
every score has left, so the score stream must keep draining.

1. Once the layer's last edge has been taken (for example when EDGES,
   cleared at the start of the layer, reaches the layer's edge count), write
   CTRL with FLUSH at 1 and ENABLE at 0, and read CTRL until FLUSH reads 0.
   CTRL is not written again until then, because a write of FLUSH at 1
   during a flush may start one more flush after it (Interface
   Specification, section 7.2).
2. If the next layer reads another feature table, write FEATURE_BASE and
   read it back. No miss is held after the flush, so the write is taken. A
   write while MISS_HELD is 1 is acknowledged and dropped. The flush has
   emptied the cache and no edge is taken while ENABLE is 0, so no second
   flush is needed.
3. Write CTRL with ENABLE at 1. The next layer's first edge takes the next
   source row, even if its source equals the last one.

Source rows of the next layer may be sent at any time, since the engine
keeps the rows it has taken.

7 Scan
======

Shift runs with ``scan_en`` at 1 and both clocks at 10 ns (Interface
Specification, section 9). The clock gates are open while ``scan_en`` is 1.
The ASAP7 scan flops have only an inverted output, so a chain may invert data
between flops. The reset synchronizer flops are on no chain.

The shift constraints leave ``scan_en`` free, with an input delay against
each clock of 0 to 4 ns (40% of the period) from that clock's mean register
clock arrival. The SE pins of each clock's registers and clock gates take it
against their own clock, and false paths cut its arrival at one clock into
the other clock's SE pins. At the top, ``scan_en`` must therefore meet setup
and hold at the SE pins of both clocks within that budget. Sign-off times
these paths at SS and FF, but its crossing check takes the cut paths for
unbounded crossings and stays open on them, a fault of the sign-off
command. The project's enable check stands in and finds every SE pin timed
against its own clock and no path from the other clock's arrival (7,342
pins on release 1.0, 7,375 on release 1.1).

The nine chains of the last layout are listed below, as the project's scan
check traced them in the routed netlist and shifted a pattern through each.

========= ========= ========== ===================================
Chain     Clock     Flops      Data from scan_in to scan_out
========= ========= ========== ===================================
0 to 6    clk       893 each   inverted
7         clk       894        not inverted
8         reg_clk   79         inverted
========= ========= ========== ===================================

8 Views
========

8.1 Files
---------

``make views`` builds the views from the final database into
``build/flow/views/`` and lists the files. Each step is redone only when the
content of its inputs changes. The views are listed below.

============================= ==================================================
File                          Contents
============================= ==================================================
sddmm_engine.gds              layout with the kit's standard cells merged, pin
                              labels on the pins, no metal fill
sddmm_engine.lef              abstract with the outline, the pins and one
                              obstruction over the whole outline on each layer
                              in use (M1 to M9 and the threshold implants)
sddmm_engine_ss.lib           timing model at SS, 0.63 V, 100 C
sddmm_engine_ff.lib           timing model at FF
sddmm_engine.v                routed netlist without taps and fillers
sddmm_engine_physical.v       routed netlist with all cells and the supply
                              connections, for LVS at the top
sddmm_engine_ss.spef          extracted parasitics for SS
sddmm_engine_ff.spef          extracted parasitics for FF
sddmm_engine_func.sdc         constraints of the functional mode
sddmm_engine_shift.sdc        constraints of the scan shift mode
============================= ==================================================

The kit has no layout for the three SRAM macros, so the GDS holds them as
empty cells named ``fakeram_256x128``, ``fakeram7_64x28`` and
``fakeregfile_64x64`` that stand for their LEF. The top's GDS merge must
supply them or treat them as black boxes, as the block's DRC and LVS did.
The layout holds no decap cells. The SRAM instances in both netlists are the
kit's macros, whose simulation models are in ``rtl/models/``.

Each timing model describes the functional mode with ``scan_en`` at 0 and is
written in a session that holds only its corner, so that the FF model
has the fast clock to output. It is written from a copy of the functional
constraints without the port driving cells, which would otherwise be counted
into each arc. The arcs include the block's clock tree and carry no OCV
derate, so the top's 5% derate applies to them. The models leave out the
bounded crossing between ``clk`` and ``reg_clk``, so arcs between the two
clocks are tighter in the model than in the layout. No port path passes
through an SRAM, so the SRAMs enter the models only through the minimum
period. Scan shift has no model in this release (release 4.0 adds one,
section 14.4). It is timed flat, from the netlist, the parasitics and the
shift constraints.

The kit has one set of extraction rules, so both SPEF files hold the same
extraction. Each SDC file holds a mode's constraints as sign-off reads them,
in ps, with the block's port drivers and loads. The port delays name the
register whose clock arrives at the SS mean as their reference pin, so the
files serve flat timing of the block and not the top's ports. The shift file
holds the ``scan_en`` delays and false paths of section 7.

8.2 Checks
----------

The views of the layout of commit 57d5df9 were checked as listed below,
with the LEF and netlists read as text, the GDS read by KLayout and the
constraints read by sign-off on the routed netlist.

================================ ===============================================
Check                            Result
================================ ===============================================
Abstract                         169.02 x 121.23 um, 797 pins
Netlist without physical cells   no TAPCELL, FILLER or DECAP instance
Physical netlist                 3,078 taps, 239,035 fillers, no decaps
GDS                              one top cell, sddmm_engine, 6 SRAM instances
                                 of 3 empty cells, 797 pin labels
Functional constraints           no input, output, clock pin or endpoint left
                                 unconstrained
Shift constraints                all 7,242 clock pins on the tree, every SE pin
                                 timed from ``scan_en`` (section 7)
================================ ===============================================

The models were not compared with flat timing on these views, and no top
was routed, merged or checked by LVS with them.

9 Release 1.1
=============

Release 1.1 adds the BUSY_CYCLES counter at register index 0x0E (the
patched Interface Specification, section 6.2, which ``make eco-source``
writes to ``build/eco/src/doc/interface.rst``). It is a layout of its own,
made with release 1.0's flow and settings on 1.0's outline, pins and pin
order, and ``make eco-views`` builds its views into ``build/eco/flow/views/``
with the same names as those of 1.0. Its LEF abstract equals 1.0's byte for
byte, so the top's floorplan and routing to the block stay as they are.
Every other view is new. The chip team must take the items below again.

============================= ==================================================
Item                          What changed in 1.1
============================= ==================================================
GDS, netlists, SPEF           a new synthesis, placement, clock tree and route
                              with the counter, inside the same outline and pins
Liberty, SS and FF            every arc; minimum period of ``clk`` 900.0 ps at
                              SS and 543.5 ps at FF (Release Notes, section 5.1)
SDC, both modes               same constraints, with another reference register
                              at the mean clock arrival
Scan chains                   8 chains of 897 or 898 flops on ``clk`` and one
                              of 79 on ``reg_clk``, so shift patterns change
Software                      BUSY_CYCLES can be read and cleared at 0x0E
Power                         section 10.3
============================= ==================================================

Its mean clock arrival at SS is 250.4 ps for ``clk`` and 57.2 ps for
``reg_clk``, and its static drop is 2.16% on VDD and 2.08% on VSS.

10 Release 2.0, the 833 ps grade
================================

Release 2.0 runs ``clk`` at 833 ps (1.2 GHz) at SS with the function of
release 1.1, and replaces 1.1 on the chip without a change to the top's
floorplan or routing to the block. The die, the core, every signal pin
(shape, layer, edge and order) and the supply pins are those of 1.0, and its
LEF abstract equals 1.0's and 1.1's line for line. Every other view is new,
because the block is synthesized, placed and routed again (``make
grade-views`` writes them to ``build/grade/flow/views/`` with the same
names). The chip team must take the items below again.

10.1 Port budgets
-----------------

The shares outside the block are those of section 4.2, now of 833 ps. They
are listed below.

============================ ========= =========================================
Ports                        Clock     Share outside the block
============================ ========= =========================================
Edge stream                  clk       40% (333 ps)
Source rows                  clk       45% (375 ps)
AXI read                     clk       55% (458 ps)
Score stream                 clk       45% (375 ps)
Register port                reg_clk   5 ns
Scan chains 0 to 7           clk       40% (333 ps, and 4 ns in shift)
Scan chain 8                 reg_clk   4 ns
============================ ========= =========================================

``rst_n`` and ``reg_rst_n`` are bounded inside the block to one ``clk``
period, 833 ps, from the pin to the synchronizer, in both modes.

10.2 Clocks
-----------

The clock figures of the grade's layout are listed below, from its sign-off,
its clock check and its Liberty models, defined as in section 4.3. The port
register spread is bounded at 5% of the period (41 ps).

======================================= ===================== ==================
Figure                                  clk                   reg_clk
======================================= ===================== ==================
Mean arrival at SS                      256.9 ps              59.1 ps
Mean arrival at TT                      188.2 ps              43.2 ps
Mean arrival at FF                      150.0 ps              34.6 ps
Arrival range at SS                     220.1 to 294.6 ps     52.5 to 66.9 ps
Port register spread at SS              8.5 ps                0.9 ps
Port register spread at FF              7.6 ps                0.9 ps
Longest clock tree path, SS model       318.0 ps              101.0 ps
Longest clock tree path, FF model       196.2 ps              69.0 ps
Minimum period in the SS model          784.5 ps              519.9 ps
Minimum period in the FF model          515.8 ps              264.6 ps
======================================= ===================== ==================

The project's clock check bounds the register skew of ``clk`` at 53 ps at
SS for the grade (Design Specification, section 8.2). It is not met on the
layouts of releases 2.0, 2.1 and 2.2 (59, 57 and 59 ps), and each stands
open in sign-off's pending list. Setup and hold are met on every path at
every corner.

10.3 Power and IR drop
----------------------

Dynamic power rises with the clock, and the grade uses more LVT and SLVT
cells (10.8% SLVT), which leak more. The figures are listed below, from the
grade's power check and sign-off on its final layout. The full power
datasheet of the grade is "sddmm_engine 833 ps grade: Power". SRAM figures
are estimates, because the macros' views are typical only.

================================= ===================== ====================
Figure                            Release 2.0           Release 1.1
================================= ===================== ====================
Cell power at full load, TT       14.686 mW             12.660 mW
Idle / full load, TT              9.1%                  8.5%
Partial / full load, TT           34.4%                 33.4%
Idle / full load, SS              12.2%                 10.7%
Power of one copy, full load      37.74 mW (1.84 W/mm2) 33.22 mW (1.62 W/mm2)
Power of 32 copies, full load     1.21 W                1.06 W
Static IR drop, VDD and VSS       2.43%, 2.34%          2.16%, 2.08%
Drop left to the top, VDD and VSS 0.57%, 0.66%          0.84%, 0.92%
SRAM power, each cycle            3.40, 1.70, 1.14 mW   3.0, 1.5, 1.0 mW
================================= ===================== ====================

The SRAM figures are accesses in every cycle of the bank, replay and tag
macros. The power of one copy and the IR drop are sign-off's, analysed as in
section 3.2, so the top's grid may add less drop than for release 1.1.

10.4 What changes
-----------------

The items to take again are listed below.

============================= ==================================================
Item                          What changed in 2.0
============================= ==================================================
GDS, netlists, SPEF           a new synthesis, placement, clock tree and route
                              inside the same outline and pins
Liberty, SS and FF            every arc, at 833 ps (Release Notes, section 4.2)
SDC, both modes               the period of 833 ps and the reset and crossing
                              bounds of one period
Scan chains                   8 chains of 897 or 898 flops on ``clk`` and one
                              of 79 on ``reg_clk``, so shift patterns change
Port budgets                  the same shares of 833 ps (section 10.1)
Power, IR drop                section 10.3
Software                      none: the registers and their behaviour are 1.1's
============================= ==================================================

11 Release 2.1, spares and leakage recovery
===========================================

Release 2.1 replaces 2.0 (and 1.1) on the chip without a change to the
top's floorplan or routing to the block. Its die, core, signal pins, pin
order and supply pins are those of 1.0, and its LEF abstract equals 2.0's
line for line. The port budgets, reset bounds and constraints are 2.0's
(section 10.1). The block is placed and routed again with spare cells, and
its leakage is recovered by threshold swaps, so every view but the LEF is
new (``make spare-views`` writes them to ``build/spare/flow/views/``). The
items that change are listed below.

============================= ==================================================
Item                          What changed in 2.1
============================= ==================================================
GDS, netlists, SPEF           a new placement, clock tree and route with 87
                              spare clusters (1,227 cells), and 4,296 cells at
                              a higher threshold
Liberty, SS and FF            every arc; minimum period of ``clk`` 818.0 ps at
                              SS and 513.1 ps at FF; no arc on ``scan_in[2]``
SDC, both modes               same constraints, another reference register
Scan chains                   8 chains of 919 or 920 flops on ``clk``, each
                              with about 22 spare flops, and one of 79 on
                              ``reg_clk``, so shift patterns change
Power, IR drop                listed below
Software                      none
============================= ==================================================

The chain of ``scan_in[2]`` starts at a spare flop, whose cluster gate has
its functional enable tied low, so the top gets no setup or hold check on
that port from the models of release 2.1. Release 2.2 ties the enables high.

The clock and power figures of release 2.1 are listed below, from its
sign-off and its power check.

================================= ===================== ====================
Figure                            Release 2.1           Release 2.0
================================= ===================== ====================
``clk`` mean arrival at SS / FF   259.9 / 152.5 ps      256.9 / 150.0 ps
Port register spread at SS / FF   8.5 / 7.1 ps          8.5 / 7.6 ps
Cell power at full load, TT       14.927 mW             14.686 mW
Idle / full load, TT              8.9%                  9.1%
Idle / full load, SS              10.6%                 12.2%
Cell leakage at full load, SS     0.200 mW              0.382 mW
Power of one copy, full load      37.97 mW (1.85 W/mm2) 37.74 mW (1.84 W/mm2)
Power of 32 copies, full load     1.22 W                1.21 W
Static IR drop, VDD and VSS       2.43%, 2.34%          2.43%, 2.34%
Drop left to the top, VDD and VSS 0.57%, 0.66%          0.57%, 0.66%
================================= ===================== ====================

The power datasheet of release 2.1 is "sddmm_engine release 2.1: Power",
with the SRAM figures of section 10.3 as estimates. A metal-only fix that
uses the spares (Release Notes, section 3.1) changes the netlist and SPEF
and may change the scan chains, but not the LEF or the base layers.

12 Release 2.2, FILL_ERROR and clocked spares
=============================================

Release 2.2 replaces 2.1 on the chip without a change to the top's
floorplan or routing to the block. It is a layout of its own, made with
release 2.1's flow and settings on the FILL_ERROR sources and on 1.0's
outline, pins and pin order, with each spare cluster's flop gate enable tied
high, so that every spare flop is clocked in both modes. Its LEF abstract
equals 2.1's byte for byte. Every other view is new, and its base layers
differ from 2.1's. The port budgets, reset bounds and constraints are 2.0's
(section 10.1). ``make metal-views`` writes its views to
``build/metal/flow/views/``. The chip team must take the items below again.

============================= ==================================================
Item                          What changed in 2.2
============================= ==================================================
GDS, netlists, SPEF           a new synthesis, placement, clock tree and route
                              with the FILL_ERROR flag and 87 spare clusters
                              (1,227 cells), inside the same outline and pins
Liberty, SS and FF            every arc, with setup and hold on ``scan_in[2]``;
                              minimum period of ``clk`` 817.9 ps at SS and
                              498.1 ps at FF (Release Notes, section 2.3)
SDC, both modes               same constraints and values; the port delays
                              name another reference register, the one whose
                              clock now arrives at the mean
Scan chains                   8 chains of 919 or 920 flops on ``clk``, each
                              with about 22 spare flops, and one of 79 on
                              ``reg_clk``, in an order of their own. The spare
                              flops now capture in capture cycles, so the test
                              patterns must be generated again from the 2.2
                              netlist
Software                      STATUS[3] FILL_ERROR (Interface Specification,
                              section 6); earlier releases read 0 there
Power                         clock power at full and partial load (below)
============================= ==================================================

A driver can poll STATUS alone to notice a failed fill. FILL_ERROR is set
with the FILL_ERRORS count and cleared by a write to FILL_ERRORS, so it
equals (FILL_ERRORS != 0) at every read until the counter wraps.

The clock and power figures of release 2.2 are listed below, from its
sign-off and its power check.

================================= ===================== ====================
Figure                            Release 2.2           Release 2.1
================================= ===================== ====================
``clk`` mean arrival at SS / FF   257.6 / 150.3 ps      259.9 / 152.5 ps
Port register spread at SS / FF   11.3 / 7.0 ps         8.5 / 7.1 ps
Cell power at full load, TT       16.615 mW             14.927 mW
Idle / full load, TT              7.8%                  8.9%
Idle / full load, SS              9.8%                  10.6%
Cell leakage at full load, SS     0.261 mW              0.200 mW
Power of one copy, full load      39.38 mW (1.92 W/mm2) 37.97 mW (1.85 W/mm2)
Power of 32 copies, full load     1.26 W                1.22 W
Static IR drop, VDD and VSS       2.43%, 2.34%          2.43%, 2.34%
Drop left to the top, VDD and VSS 0.57%, 0.66%          0.57%, 0.66%
================================= ===================== ====================

The power datasheet of release 2.2 is "sddmm_engine release 2.2: Power".
Full-load power rises by about 1.4 mW in sign-off, 1.0 mW of it clock power
in the power check, because the spare flops and their cluster gates now
switch with the miss and lanes branches. No spare cell is used, so all
1,227 are left for a later metal-only fix.

13 Release 3.0, the 256-line derivative
=======================================

Release 3.0 is the engine with a two-way cache of 256 lines, twice that of
the releases, at the specification's 943 ps ("sddmm_engine release 3.0:
Design Specification of the 256-line derivative"). Its ports, registers,
resets and scan chains keep the names and behaviour of release 2.2, but its
die is larger and every signal pin stands elsewhere, so release 3.0 is not a
drop-in replacement for any release. The top's floorplan, routing and
supply connections to each copy must be made again. The port budgets and
reset bounds are those of section 4.2, at 943 ps.

13.1 Outline and pins
---------------------

The rules of section 2.1 apply, so a copy may be mirrored but not turned by
90 degrees. The outline is listed below against that of the releases.

================================ ======================== ========================
Figure                           Release 3.0              Releases 1.0 to 2.2
================================ ======================== ========================
Outline                          209.952 x 150.660 um     169.020 x 121.230 um
Area                             31,631.4 um2             20,490.3 um2
Core                             207.792 x 148.500 um     166.860 x 119.070 um
================================ ======================== ========================

The signal pins keep the sides of the Design Specification, section 6.3,
and the shape, layers, tracks and spacing of section 2.2 (M5 on the north
and south edges, M4 on the east and west edges). Every group has moved, as
listed below in distances along the edge from the lower left corner.

========================== ===== ===== ===== ==================== ====================
Pins                       Count Edge  Layer Release 3.0 (um)     Releases (um)
========================== ===== ===== ===== ==================== ====================
AXI read (``axi_*``)       309   north M5    x = 34.38 to 63.95   x = 17.87 to 78.06
Source rows (``src_*``)    258   north M5    x = 166.00 to 207.56 x = 112.52 to 153.90
Edge stream (``edge_*``)   66    west  M4    y = 29.58 to 43.79   y = 13.07 to 29.96
Score stream (``score_*``) 66    east  M4    y = 19.69 to 35.05   y = 7.88 to 25.07
Register port (``reg_*``)  75    south M5    x = 23.92 to 45.42   x = 21.32 to 44.36
clk and rst_n              2     south M5    x = 84.01 to 84.11   x = 67.69 to 67.79
scan_in[0] to scan_in[4]   5     south M5    x = 0.78 to 1.16     x = 0.78 to 1.36
                                                                  (scan_in[0] to [6])
scan_in[5] to scan_in[8]   4     south M5    x = 208.62 to 209.10 x = 168.11 to 168.20
                                                                  (scan_in[7], [8])
scan_en                    1     south M5    x = 115.40           x = 101.77
scan_out[0] to scan_out[8] 9     south M5    x = 92.36 to 93.52   x = 83.72 to 85.55
========================== ===== ===== ===== ==================== ====================

The source row pins now fill the north-east 44 um of the north edge, and
the scan inputs are split between the two southern corners, as in the
releases.

13.2 Supply pins and IR drop
----------------------------

``VDD`` and ``VSS`` are M9 block pins made of the straps of the mesh, as in
section 3.1. The mesh keeps the pattern of the releases, with a 24 um pitch
for each net's M9 straps, so the wider die has nine straps of each net
instead of seven. The top must lay its M9 straps over them. They are listed
below, with k from 0 to 8.

========= ======== ========== ============================ ==================
Net       Straps   Width      x (um)                       y (um)
========= ======== ========== ============================ ==================
VSS       9        1.6 um     6.28 + 24 k to 7.88 + 24 k   1.071 to 149.589
VDD       9        1.6 um     8.88 + 24 k to 10.48 + 24 k  1.071 to 149.589
========= ======== ========== ============================ ==================

The static drop was analysed by sign-off as in section 3.2, with each rail
fed at its M9 straps and the SRAMs at the estimated powers of section 13.3.
The figures, from the sign-off of the layout of commit 57d5df9, are listed
below.

================================== ==================================================
Figure                             Value
================================== ==================================================
Power of one copy at full load     51.1 mW, 1.61 W per mm2
Power of 32 copies at full load    1.63 W
VDD drop in the block              2.79%
VSS drop in the block              2.76%
VDD drop left to the top           0.21%
VSS drop left to the top           0.24%
================================== ==================================================

13.3 Macros
-----------

The seven SRAM macros are listed below with the power of an access in every
cycle of 943 ps, which the power datasheet "sddmm_engine release 3.0:
Power" (section 3) and the IR analysis take from the Design Specification
of the derivative (section 2). These powers are estimates, because the kit's
SRAM views are typical only.

================== ===== ==================================== ============ ========
Macro              Count Instances                            Size (um)    mW each
================== ===== ==================================== ============ ========
fakeram7_256x256   4     ``u_bank_array.u_bank0.u_macro`` to  33.25 x 84.0 6.00
                         ``u_bank_array.u_bank3.u_macro``
fakeram7_64x28     2     ``u_tag_lookup.u_tag0.u_macro``,     14.63 x 6.0  1.00
                         ``u_tag_lookup.u_tag1.u_macro``
fakeregfile_64x64  1     ``u_replay_queue.u_replay.u_macro``  8.36 x 28.0  1.50
================== ===== ==================================== ============ ========

13.4 Clocks, resets and scan
----------------------------

The clocks, modes and resets are those of sections 4.1 and 5, and each
reset's minimum length is 40 ns (Interface Specification, section 8.3).
The clock figures of the layout of commit 57d5df9 are listed below, from
the project's clock check with extracted parasitics and from the Liberty
models. Register skew, without the setup uncertainty, is bounded at 64 ps
by the derivative's Design Specification (section 4), and the port
registers at 5% of the period (47 ps) from the mean arrival. The tag macro
rows give each macro's clock pin against the mean of the miss entries'
registers. The 142 spare flops are left out, because the timer passes no
clock edge through their cluster gates, whose enables are tied high.

======================================= ===================== ==================
Figure                                  clk                   reg_clk
======================================= ===================== ==================
Mean arrival at SS                      267.6 ps              72.4 ps
Mean arrival at FF                      156.3 ps              40.8 ps
Arrival range at SS                     228.5 to 301.7 ps     64.6 to 80.2 ps
Arrival range at FF                     133.7 to 179.3 ps     36.3 to 45.2 ps
Register skew at SS (bound 64 ps)       62.0 ps               6.8 ps
Register skew at FF                     40.6 ps               4.6 ps
Port register offset at SS              +7.7 ps               -1.4 ps
Port register offset at FF              +9.4 ps               -1.2 ps
Tag macros at SS (bound 64 ps)          +32.8 and +34.0 ps
Tag macros at FF                        +17.8 and +19.3 ps
Minimum period in the SS model          882.9 ps              576.0 ps
Minimum period in the FF model          552.8 ps              286.7 ps
======================================= ===================== ==================

The nine chains keep the ports and clocks of section 7, with the lengths
listed below from the routed netlist. The test patterns must be generated
again from the 3.0 netlist.

========= ========= ========== ===================================
Chain     Clock     Flops      Data from scan_in to scan_out
========= ========= ========== ===================================
0 to 6    clk       956 each   not inverted
7         clk       957        inverted
8         reg_clk   79         inverted
========= ========= ========== ===================================

13.5 Cache at the ports and registers
-------------------------------------

The register map and the programming of section 6 are those of release 2.2,
with BUSY_CYCLES at 0x0E and STATUS[3] FILL_ERROR. The cache behind the AXI
port is given in the derivative's copy of the Interface Specification,
section 7.1, which ``make lines-source`` writes. It differs from the
releases' as listed below.

================================ ========================== ========================
Item                             Release 3.0                Releases 1.0 to 2.2
================================ ========================== ========================
Lines                            256 of 128 bytes (32 KB)   128 of 128 bytes (16 KB)
Sets                             128 of two ways            64 of two ways
Set of destination d             ``d[6:0]``                 ``d[5:0]``
Tag of destination d             ``d[19:7]``                ``d[19:6]``
Tag macros                       two, ``u_tag1`` for        one
                                 ``d[6]`` = 1
Valid bits cleared by a flush    256                        128
================================ ========================== ========================

A layer whose destinations fall at most two to a set fetches each row once
between flushes, up to 256 rows. A third destination of one set replaces
one of the other two under the released LRU rule, so a set shared by three
rows and visited by k sources in turn can cost up to 3k bursts (Design
Specification of the derivative, section 1). The bench of the sign-off of
commit 57d5df9 shows this. After 256 destinations two to a set were fetched
once, 481 further edges to them all hit with no burst, at 8.064 cycles per
edge. After a flush of the full cache, the same rows cost 256 bursts, one
each.

A flush clears all 256 valid bits together, in the ``clk`` cycle in which it
completes, as the releases clear their 128. It still waits for every score
to leave and every miss entry to be freed, and one with no traffic finishes
within a few ``clk`` cycles (Interface Specification, section 7.2).

13.6 Views
----------

``make lines-views`` builds the views of section 8.1 from the derivative's
final database into ``build/lines/flow/views/`` under the releases' names.
The GDS holds the SRAMs as empty cells named ``fakeram7_256x256``,
``fakeram7_64x28`` and ``fakeregfile_64x64``, which the top's GDS merge must
supply or treat as black boxes.

``make lines-check-views`` compares the LEF's pins and obstructions with the
final DEF and the netlist's instances and nets with the DEF's cells and nets.
It requires setup and hold arcs on every data and scan input in both
Liberty models and a clock-to-output arc on every output. The resets have
setup arcs only, because they are asserted asynchronously and the
functional constraints cut their hold. ``scan_en`` has no arc, because the
models hold it at 0 (section 8.1). The results on the layout of commit
57d5df9 are listed below.

================================ ===============================================
Check                            Result
================================ ===============================================
LEF outline and pins             209.952 x 150.66 um, 797 pins and 813 pin
                                 rectangles identical to the DEF's
LEF obstructions                 the whole outline on M1 to M9 and on the six
                                 threshold implant layers
Liberty inputs, SS and FF        639, of which 636 with setup and hold,
                                 ``rst_n`` and ``reg_rst_n`` with setup only,
                                 ``scan_en`` with none
Liberty outputs, SS and FF       154 of 154 with a clock-to-output arc
Netlist                          795 ports, 39,902 instances and 41,697 nets,
                                 equal to the DEF's
================================ ===============================================

14 Release 4.0, the compact outline
===================================

Release 4.0 is release 3.0 on a die 17.8% smaller ("sddmm_engine release
4.0: Design Specification of the compact derivative"). Its function, ports,
registers, resets, scan chains and clocks are those of section 13, and the
port budgets and reset bounds are those of section 4.2, at 943 ps. Its die,
pin positions, grid and views are its own, so it is not a drop-in
replacement for release 3.0. The top's floorplan, routing and supply
connections must be made for it.

14.1 Outline and pins
---------------------

The rules of section 2.1 apply. The outline is listed below against that of
release 3.0. The cells start at 66.1% of the core instead of the
specification's 54%, because the die was shrunk around release 3.0's cells
and macros to save area on each of the accelerator's 32 copies.

================================ ======================== ========================
Figure                           Release 4.0              Release 3.0
================================ ======================== ========================
Outline                          190.404 x 136.620 um     209.952 x 150.660 um
Area                             26,013.0 um2             31,631.4 um2
Core                             188.244 x 134.460 um     207.792 x 148.500 um
================================ ======================== ========================

The signal pins keep the sides, layers, shapes and order of section 13.1.
Their positions along each edge, from the lower left corner, are listed
below.

========================== ===== ===== ===== ==================== ====================
Pins                       Count Edge  Layer Release 4.0 (um)     Release 3.0 (um)
========================== ===== ===== ===== ==================== ====================
AXI read (``axi_*``)       309   north M5    x = 34.38 to 63.95   x = 34.38 to 63.95
Source rows (``src_*``)    258   north M5    x = 126.44 to 153.23 x = 166.00 to 207.56
Edge stream (``edge_*``)   66    west  M4    y = 14.32 to 37.93   y = 29.58 to 43.79
Score stream (``score_*``) 66    east  M4    y = 10.67 to 29.68   y = 19.69 to 35.05
Register port (``reg_*``)  75    south M5    x = 14.60 to 37.26   x = 23.92 to 45.42
clk and rst_n              2     south M5    x = 76.24 to 76.33   x = 84.01 to 84.11
scan_in[0] to scan_in[8]   9     south M5    x = 0.78 to 1.55     x = 0.78 to 1.16 and
                                                                  208.62 to 209.10
scan_en                    1     south M5    x = 99.56            x = 115.40
scan_out[0] to scan_out[8] 9     south M5    x = 79.60 to 80.75   x = 92.36 to 93.52
========================== ===== ===== ===== ==================== ====================

The source row pins stand over the channel between banks 2 and 3, where
every layer is free, because the banks now reach the north-east corner.

14.2 Supply pins and IR drop
----------------------------

``VDD`` and ``VSS`` are M9 block pins made of the straps of the mesh. The
compact grid sets them at a 12 um pitch, half that of release 3.0, and gives
the tag macros M5 straps of their own. The top must lay its M9 straps over
them. They are listed below.

========= ======== ========== ============================ ==================
Net       Straps   Width      x (um)                       y (um)
========= ======== ========== ============================ ==================
VSS       16       1.6 um     6.28 + 12 k to 7.88 + 12 k,  1.071 to 135.549
                              k from 0 to 15
VDD       15       1.6 um     8.88 + 12 k to 10.48 + 12 k, 1.071 to 135.549
                              k from 0 to 14
========= ======== ========== ============================ ==================

The last VSS strap (k = 15) reaches y = 135.88 um.

The static drop, analysed by sign-off with each rail fed at its M9 straps
and the SRAMs at the estimated powers of section 13.3, is listed below from
the sign-off of the layout of commit 57d5df9.

================================== ==================================================
Figure                             Value
================================== ==================================================
Power of one copy at full load     51.0 mW, 1.96 W per mm2
Power of 32 copies at full load    1.63 W
VDD drop in the block              1.68%
VSS drop in the block              1.64%
VDD drop left to the top           1.32%
VSS drop left to the top           1.36%
================================== ==================================================

The macros, their instances and their estimated powers are those of section
13.3. The power datasheet of this layout is "sddmm_engine release 4.0:
Power".

14.3 Clocks and scan
--------------------

The clock figures of the layout of commit 57d5df9 are listed below, from
the project's clock check with extracted parasitics. The register skew
bound stays 64 ps, because the miss path leaves 85 ps with ideal clocks on
this floorplan (Design Specification of the compact derivative, section 4).
The 94 clock pins behind spare gates tied open are left out.

======================================= ===================== ==================
Figure                                  clk                   reg_clk
======================================= ===================== ==================
Mean arrival of port registers at SS    258.3 ps              93.6 ps
Mean arrival of port registers at FF    150.6 ps              57.2 ps
Arrival range at SS                     221.6 to 293.2 ps     83.1 to 103.2 ps
Arrival range at FF                     129.5 to 170.0 ps     50.6 to 62.7 ps
Register skew at SS (bound 64 ps)       57.3 ps               7.8 ps
Register skew at FF                     34.2 ps               5.0 ps
Port register offset at SS              -6.8 ps               -2.7 ps
Port register offset at FF              -7.1 ps               -2.3 ps
Tag macros at SS (bound 64 ps)          +14.6 and +15.4 ps
Tag macros at FF                        +7.0 and +7.9 ps
======================================= ===================== ==================

The nine chains keep the ports and clocks of section 7, with the lengths
listed below from the routed netlist. The test patterns must be generated
from the 4.0 netlist.

========= ========= ========== ===================================
Chain     Clock     Flops      Data from scan_in to scan_out
========= ========= ========== ===================================
0 to 6    clk       950 each   not inverted
7         clk       951        inverted
8         reg_clk   79         inverted
========= ========= ========== ===================================

14.4 Views
----------

``make compact-views`` builds the views of section 13.6 from the compact
final database into ``build/compact/flow/views/``, and ``make
compact-shift-models`` adds Liberty models of the shift mode at SS and FF
(``sddmm_engine_ss_shift.lib`` and ``sddmm_engine_ff_shift.lib``), each
written in a session that holds only its corner. The functional models hold
``scan_en`` at 0 and give it no arc, as in release 3.0. The shift models
are written from the shift constraints as they stand (section 7), so that a
chip can time its scan shift through the macro. ``scan_en`` has setup and
hold arcs from both clocks there, and its hold at SS reaches about 200 ps
after the ``clk`` pin. ``make compact-check-views`` checks all six timing
and layout views, with the results listed below on the layout of commit
57d5df9.

================================ ===============================================
Check                            Result
================================ ===============================================
LEF outline and pins             190.404 x 136.62 um, 797 pins and 826 pin
                                 rectangles identical to the DEF's
LEF obstructions                 the whole outline on M1 to M9 and on the six
                                 threshold implant layers
Functional models, SS and FF     639 inputs, of which 636 with setup and hold,
                                 the resets with setup only, ``scan_en`` with
                                 none; 154 of 154 outputs with an arc
Shift models, SS and FF          ``scan_en`` with setup and hold from both
                                 clocks, nine scan outputs with
                                 clock-to-output arcs, each chain's input and
                                 output on one clock, every scan output faster
                                 in the FF model than in the SS model
Netlist                          795 ports, 39,267 instances and 41,272 nets,
                                 equal to the DEF's
================================ ===============================================

15 Release 4.1, the power recovery
==================================

Release 4.1 is release 4.0 with less standard-cell power at full load, with
a goal of 90% of 4.0's ("sddmm_engine release 4.1: Design Specification of
the power recovery").
It keeps 4.0's function, ports, registers, resets, scan chains, die, pins,
power grid and supply pins, so it drops into 4.0's place. Only the clock
tree, the cell sizes and flavours and the routing differ, and with them the
netlist, the timing models, the SPEF and the GDS.

15.1 What changes in the views
------------------------------

``make compact-power-views`` and ``make compact-power-check-views`` build
and check the views of section 14.4 from 4.1's final database into
``build/compact_power/flow/views/``, with the shift models. The LEF
abstract equals 4.0's in every pin shape and obstruction (``make
compact-power-lef``: 797 pins, 826 pin rectangles, 15 obstruction shapes),
so the top's floorplan, routing and supply straps stay as they are. The
timing models, netlist and SPEF must be taken again, and the top's timing
and equivalence run again on them. The scan chains keep their lengths, order
and inversion, but the test patterns must be generated from the 4.1 netlist.

15.2 Clocks
-----------

The figures are listed below, from the clock check with extracted
parasitics and sign-off's clock slew, on the layouts of commit 57d5df9.

======================================= ===================== =====================
Figure (``clk``)                        Release 4.1           Release 4.0
======================================= ===================== =====================
Mean arrival of port registers at SS    269.3 ps              258.3 ps
Mean arrival of port registers at FF    148.0 ps              150.6 ps
Arrival range at SS                     228.5 to 302.1 ps     221.6 to 293.2 ps
Register skew at SS / FF (bound 64 ps)  62.5 / 36.5 ps        57.3 / 34.2 ps
Port register offset at SS / FF         -9.6 / -9.6 ps        -6.8 / -7.1 ps
Clock pin slew at TT (bar 60 ps)        42.4 ps               38.4 ps
======================================= ===================== =====================

A top that balanced its clock to 4.0's views must take the new latency from
4.1's models. The spare clusters' flops now hang on their gates without a
buffer, so their clock pins arrive before the mean at SS, within the port
budget; they are idle until an ECO uses them.

15.3 Power
----------

The power of one copy is listed below, in the full-load window of the
workload run at TT, from the project's power check and sign-off on the
layouts named in section 15.2. Release 4.0's power of cells and SRAMs is
that of sign-off with the configuration of release 4.1. The SRAM figures
are the estimates of section 13.3.

================================== ====================== ======================
Figure                             Release 4.1            Release 4.0
================================== ====================== ======================
Cells at full load, TT             13.257 mW              14.548 mW
Cells at full load, SS / FF        10.840 / 17.203 mW     12.014 / 18.978 mW
Cells and SRAMs at full load, TT   50.7 mW (sign-off)     52.0 mW (sign-off)
32 copies at full load             1.62 W                 1.66 W
Idle / partial of full load, TT    5.1% / 30.1%           6.0% / 30.6%
Static drop, VDD / VSS             1.76% / 1.72%          1.68% / 1.64%
================================== ====================== ======================
