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

What is seen at the ports and registers is specified in the interface
specification, which these notes cite rather than repeat. Figures that
follow the layout stand in one table per topic. Unless a table says
otherwise, they come from the final layout of commit 9ba1ce3 and its full
sign-off run, and they are refreshed with each final layout. The other
figures are fixed by the specification and the constraints.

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
Outline                          168.966 x 121.23 um
Area                             20,484 um2
Core                             166.806 x 119.07 um
================================ ==========================

2.2 Signal pins
---------------

Pins stand on the edges given in the design specification, section 6.3,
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
AXI read                       309   north  M5    x = 17.87 to 67.50
Source rows                    258   north  M5    x = 112.04 to 154.19
Edge stream                    66    west   M4    y = 13.55 to 33.23
Score stream                   66    east   M4    y = 4.33 to 17.48
Register port (reg_*)          75    south  M5    x = 22.48 to 43.31
clk and rst_n                  2     south  M5    x = 67.60 to 67.69
scan_in[0] to scan_in[8]       9     south  M5    x = 0.78 to 1.55
scan_en                        1     south  M5    x = 8.36
scan_out[0] to scan_out[8]     9     south  M5    x = 73.93 to 79.60
============================== ===== ====== ===== ========================

Signals inside the block use M1 to M7, and its supply mesh uses M8 and M9.
The abstract blocks each of these layers over the whole outline
(section 8), so the top routes nothing across a copy and reaches each pin
from outside the outline.

2.3 AXI port
------------

The burst length, size and type are constant and are tied at the top
(interface specification, section 4). Each copy issues at most eight bursts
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
Power of one copy at full load     33.2 mW, 1.62 W per mm2 of outline
Power of 32 copies at full load    1.06 W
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
============================ ========= =========================================

``rst_n`` and ``reg_rst_n`` have no share. Each is bounded inside the block
to one ``clk`` period from its pin to its synchronizer.

4.3 Insertion delay and skew
----------------------------

The clock figures of the last layout are listed below. Mean arrival is the
mean clock latency from the clock pin to the registers, as sign-off reports
it. The arrival range comes from the project's clock check on the same
layout. Port register spread is the largest distance of a register on a port
path from the mean, as sign-off reports it. The design specification,
section 5.1, bounds it at 5% of the period (47 ps for ``clk``). The clock
tree path is what the Liberty models hold, without derates, for a clock pin
with no input slew. The minimum period includes the 28 ps setup uncertainty
and the 5% derate of the block's constraints.

======================================= ===================== ==================
Figure                                  clk                   reg_clk
======================================= ===================== ==================
Mean arrival at SS                      257.8 ps              62.4 ps
Mean arrival at TT                      189.0 ps              45.5 ps
Mean arrival at FF                      150.9 ps              36.1 ps
Arrival range at SS                     223.5 to 298.4 ps     55.4 to 69.8 ps
Port register spread at SS              11.2 ps               1.0 ps
Port register spread at FF              7.2 ps                1.1 ps
Clock tree path in the SS model         218.4 to 264.0 ps     42.4 to 47.2 ps
Clock tree path in the FF model         129.4 to 154.4 ps     26.3 to 29.5 ps
Minimum period in the SS model          900.9 ps              656.6 ps
======================================= ===================== ==================

5 Resets
========

Both resets are asserted asynchronously and released inside the block, each
through two flops of its own clock. Their effects, minimum lengths and
release timing are specified in the interface specification, section 8. The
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

The registers are specified in the interface specification, section 6, and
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

Shift runs with ``scan_en`` at 1 and both clocks at 10 ns (interface
specification, section 9). The clock gates are open while ``scan_en`` is 1.
The ASAP7 scan flops have only an inverted output, so a chain may invert data
between flops. The reset synchronizer flops are on no chain.

The nine chains of the last layout are listed below, as the project's scan
check traced them in the routed netlist and shifted a pattern through each.

========= ========= ========== ===================================
Chain     Clock     Flops      Data from scan_in to scan_out
========= ========= ========== ===================================
0 to 6    clk       893 each   inverted
7         clk       894        not inverted
8         reg_clk   76         not inverted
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
period. That period is set by a lane multiplier path of standard cells. The
worst path into or out of an SRAM, timed on the SRAMs' typical views with
sign-off's 10% derate, has 116 ps more slack at SS, so the period does not
rest on those views. Scan shift has no model. It is timed flat, from the
netlist, the parasitics and the shift constraints.

The kit has one set of extraction rules, so both SPEF files hold the same
extraction. Each SDC file holds a mode's constraints as sign-off reads them,
in ps, with the block's port drivers and loads. The port delays name the
register whose clock arrives at the SS mean as their reference pin, so the
files serve flat timing of the block and not the top's ports.

8.2 Checks
----------

The views were checked after ``make views`` on the final database of commit
9ba1ce3, with OpenROAD reading the LEF, Liberty and SDC files and KLayout
reading the GDS. The results are listed below. Clock to output is that of
``axi_arvalid`` into 5 fF with the clock propagated, from the model at each
corner and from flat timing of the routed block (final DEF and SPEF) at the
same corner with the 5% derate.

================================ ===============================================
Check                            Result
================================ ===============================================
Abstract                         168.966 x 121.23 um, 797 pins, read back
Routing to the abstract's pins   four nets of a test top on M4 and M5, routed
                                 with no violation
Clock to output at SS            model 491.1 to 555.6 ps, flat 466.7 to 582.7 ps
Clock to output at FF            model 271.4 to 303.9 ps, flat 257.9 to 318.6 ps
Model with 0.95 and 1.05 derates within 1 ps of flat for four outputs at both
                                 corners
Netlist without physical cells   no TAPCELL, FILLER or DECAP instance
Physical netlist                 3,078 taps, 241,906 fillers, no decaps
GDS                              one top cell, sddmm_engine, 6 SRAM instances
                                 of 3 empty cells, 797 pin labels
Functional constraints           read on the netlist, check_setup clean
Shift constraints                read on the netlist, 12,350 endpoints behind
                                 clock gates unclocked
================================ ===============================================

OpenSTA passes no clock edge through a clock gate whose enable is held at 1,
so in shift it leaves the registers behind the gates unclocked. Sign-off
timed shift with all 7,239 clock pins on the tree. The merged GDS of a top
and LVS of the physical netlist at a top were not tried.

9 Release 1.1
=============

Release 1.1 adds the BUSY_CYCLES counter at register index 0x0E (the
patched interface specification, section 6.2, which ``make eco-source``
writes to ``build/eco/src/doc/interface.rst``). It is a functional ECO on
the routed 1.0 layout, and ``make views`` builds its views into
``build/eco/flow/views/`` with the same names as those of 1.0. The outline,
the pins and the LEF abstract are those of 1.0 byte for byte, so the top's
floorplan and routing to the block stay as they are. The chip team must take
the items below again.

============================= ==================================================
Item                          What changed in 1.1
============================= ==================================================
GDS                           the new counter's 289 cells and the wires of 572
                              nets, inside the same outline
Netlists                      new counter, its clock gate and buffer, rebuilt
                              read path, 55 gates of the old one removed
Liberty, SS and FF            ``clk`` clock tree path +8.9 ps and minimum period
                              +8.8 ps at SS, ``reg_rdata`` clock to output up
                              to +7.4 ps (release notes, section 4.2)
SPEF                          new extraction of the ECO layout
SDC, both modes               same constraints, with another reference register
                              at the mean clock arrival
Scan chains                   chain 0 holds 925 flops (32 more), the others as
                              in 1.0, so shift patterns change
Software                      BUSY_CYCLES can be read and cleared at 0x0E
Power                         full-load and partial-load power rise by the new
                              counter (release notes, section 4.3)
============================= ==================================================

The clock tree, the placement of every 1.0 cell, the supply grid and the
IR drop (2.16% VDD, 2.08% VSS) are unchanged. The ECO's own sign-off and
figures are given in the release notes.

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
Mean arrival at SS                      257.6 ps              59.4 ps
Mean arrival at TT                      188.5 ps              43.5 ps
Mean arrival at FF                      150.3 ps              34.6 ps
Arrival range at SS                     223.6 to 295.0 ps     52.7 to 67.1 ps
Port register spread at SS              9.3 ps                0.9 ps
Port register spread at FF              6.1 ps                0.9 ps
Longest clock tree path, SS model       313.7 ps              99.6 ps
Longest clock tree path, FF model       195.1 ps
Minimum period in the SS model          795.0 ps              499.7 ps
Minimum period in the FF model          516.6 ps              255.5 ps
======================================= ===================== ==================

10.3 Power and IR drop
----------------------

Dynamic power rises with the clock, and the grade uses more LVT and SLVT
cells (12.3% SLVT), which leak more. The figures are listed below, from the
grade's power check and sign-off on its final layout. The full power
datasheet of the grade is "sddmm_engine 833 ps grade: Power". SRAM figures
are estimates, because the macros' views are typical only.

================================= ===================== ====================
Figure                            Release 2.0           Release 1.1
================================= ===================== ====================
Cell power at full load, TT       14.585 mW             12.613 mW
Idle / full load, TT              9.0%                  9.0%
Partial / full load, TT           33.9%                 34.6%
Idle / full load, SS              12.3%                 11.1%
Power of one copy, full load      37.65 mW (1.84 W/mm2) 33.2 mW (1.0)
Power of 32 copies, full load     1.20 W                1.06 W (1.0)
Static IR drop, VDD and VSS       2.43%, 2.34%          2.16%, 2.08%
Drop left to the top, VDD and VSS 0.57%, 0.66%          0.84%, 0.92%
SRAM power, each cycle            3.40, 1.70, 1.14 mW   3.0, 1.5, 1.0 mW
================================= ===================== ====================

The SRAM figures are accesses in every cycle of the bank, replay and tag
macros. The power of one copy and the IR drop are sign-off's, with the
SRAMs at their typical views as in section 3.2, and the drop is that of the block
with each rail fed at its seven M9 straps. The top's grid may add only the
drop left to it, which is less than for release 1.1.

10.4 What changes
-----------------

The items to take again are listed below.

============================= ==================================================
Item                          What changed in 2.0
============================= ==================================================
GDS, netlists, SPEF           a new synthesis, placement, clock tree and route
                              inside the same outline and pins
Liberty, SS and FF            every arc, at 833 ps (release notes, section 3.2)
SDC, both modes               the period of 833 ps and the reset and crossing
                              bounds of one period
Scan chains                   8 chains of 897 or 898 flops on ``clk`` and one
                              of 76 on ``reg_clk``, so shift patterns change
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
                              spare clusters (1,227 cells), and 3,639 cells at
                              a higher threshold
Liberty, SS and FF            every arc moved by a few picoseconds; the
                              minimum period of ``clk`` is 817.9 ps at SS and
                              509.5 ps at FF (795.0 and 516.6 ps in 2.0);
                              ``scan_in[2]`` has no arc in the functional views
SDC, both modes               unchanged
Scan chains                   8 chains of 919 or 920 flops on ``clk``, each
                              with about 22 spare flops, and one of 76 on
                              ``reg_clk``, so shift patterns change
Power, IR drop                listed below
Software                      none
============================= ==================================================

The Liberty models of release 2.1 have no timing arcs on ``scan_in[2]``,
so the top gets no setup or hold check on that port from them. Its chain
starts at a spare flop, whose cluster gate has its functional enable tied
low, so the flop has no clock in the functional mode. In shift the gate is
open, but the sign-off timer still leaves the flop without a clock
("Release 2.1: spare cells and leakage recovery", section 2.1). This is a
limitation of release 2.1. Release 2.2 removes it by tying each cluster
gate's enable high, so that every spare flop is clocked in both modes.

The clock and power figures of release 2.1 are listed below, from its
sign-off, its clock and power checks and its Liberty models.

================================= ===================== ====================
Figure                            Release 2.1           Release 2.0
================================= ===================== ====================
``clk`` mean arrival at SS / FF   270.4 / 157.7 ps      257.6 / 150.3 ps
Port register spread at SS / FF   15.1 / 10.3 ps        9.3 / 6.1 ps
Cell power at full load, TT       15.026 mW             14.585 mW
Idle / full load, TT              8.7%                  9.0%
Idle / full load, SS              10.4%                 12.3%
Cell leakage at full load, SS     0.190 mW              0.407 mW
Power of one copy, full load      38.07 mW (1.86 W/mm2) 37.65 mW (1.84 W/mm2)
Power of 32 copies, full load     1.22 W                1.20 W
Static IR drop, VDD and VSS       2.44%, 2.34%          2.43%, 2.34%
Drop left to the top, VDD and VSS 0.56%, 0.66%          0.57%, 0.66%
================================= ===================== ====================

The power datasheet of release 2.1 is "sddmm_engine release 2.1: Power",
with the SRAM figures of section 10.3 as estimates. A metal-only fix that
uses the spares (release notes, section 2.1) changes the netlist and SPEF
and may change the scan chains, but not the LEF or the base layers.

12 Release 2.2, metal-only ECO
==============================

Release 2.2 replaces 2.1 on the chip without a change to the top's
floorplan or routing to the block. It keeps every cell of 2.1 and re-cuts
only the masks M1 to M5 and V1 to V4, and its LEF abstract is byte for byte
2.1's. The port budgets, reset bounds and constraints are 2.0's (section
10.1). ``make metal-views`` writes its views to ``build/metal/flow/views/``
with the same names as before. The chip team must take the items below
again.

============================= ==================================================
Item                          What changed in 2.2
============================= ==================================================
GDS                           the wires and vias of 183 nets on M1 to M5, inside
                              the same outline; base layers and M6 to M9 as 2.1
Netlists                      four spare cells of cluster 4 wired as STATUS[3],
                              and the enables of the 87 spare cluster gates on
                              TIEHI; no cell added, removed or resized
SPEF                          new extraction of the ECO layout
Liberty, SS and FF            setup and hold arcs on ``scan_in[2]``, which 2.1
                              lacked; the shortest ``clk`` tree path 9.65 ps
                              shorter at SS; the minimum period unchanged
                              (release notes, section 1.5)
SDC, both modes               same constraints and values; the port delays
                              name another reference register, the one whose
                              clock now arrives at the mean
Scan chains                   the same 8 chains of 919 or 920 flops on ``clk``
                              and one of 76 on ``reg_clk``, in the same order.
                              The spare flops now capture in capture cycles,
                              so the test patterns must be generated again
                              from the 2.2 netlist
Software                      STATUS[3] FILL_ERROR (interface specification,
                              section 6); earlier releases read 0 there
Power                         clock power at full and partial load (below)
============================= ==================================================

A driver can poll STATUS alone to notice a failed fill. FILL_ERROR is set
with the FILL_ERRORS count and cleared by a write to FILL_ERRORS, so it
equals (FILL_ERRORS != 0) at every read until the counter wraps. The
interface specification now also states that ``score_data`` keeps the last
score while ``score_valid`` is 0, which the hardware of earlier releases
already does.

The die, core, signal pins, pin order, supply pins, clock tree cells and
places, supply grid and the placement of every cell are 2.1's. The clock
and power figures of release 2.2 are listed below, from its sign-off, its
power check and the reports of its clock check with the spare flops left
out ("Release 2.2: metal-only ECO on release 2.1", section 7).

================================= ===================== ====================
Figure                            Release 2.2           Release 2.1
================================= ===================== ====================
``clk`` mean arrival at SS / FF   270.5 / 157.7 ps      270.4 / 157.7 ps
Port register spread at SS / FF   15.0 / 10.3 ps        15.1 / 10.3 ps
Cell power at full load, TT       16.412 mW             15.026 mW
Idle / full load, TT              8.0%                  8.7%
Idle / full load, SS              9.5%                  10.4%
Cell leakage at full load, SS     0.186 mW              0.190 mW
Power of one copy, full load      39.19 mW (1.91 W/mm2) 38.07 mW (1.86 W/mm2)
Power of 32 copies, full load     1.25 W                1.22 W
Static IR drop, VDD and VSS       2.43%, 2.34%          2.44%, 2.34%
Drop left to the top, VDD and VSS 0.57%, 0.66%          0.56%, 0.66%
================================= ===================== ====================

The power datasheet of release 2.2 is "sddmm_engine release 2.2: Power",
with the SRAM figures of section 10.3 as estimates. Full-load power rises
by about 1.1 mW in sign-off because the spare flops and their cluster gates
now switch with the miss and lanes branches. The spare cells left for a
later metal-only fix are 1,223 of 1,227 (release notes, section 1.4).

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
Outline                          210.114 x 150.660 um     168.966 x 121.23 um
Area                             31,655.8 um2             20,484 um2
Core                             207.954 x 148.500 um     166.806 x 119.07 um
================================ ======================== ========================

The signal pins keep the sides of the design specification, section 6.3,
and the shape, layers, tracks and spacing of section 2.2 (M5 on the north
and south edges, M4 on the east and west edges). Every group has moved, as
listed below in distances along the edge from the lower left corner.

========================== ===== ===== ===== ==================== ====================
Pins                       Count Edge  Layer Release 3.0 (um)     Releases (um)
========================== ===== ===== ===== ==================== ====================
AXI read (``axi_*``)       309   north M5    x = 34.38 to 63.95   x = 17.87 to 67.50
Source rows (``src_*``)    258   north M5    x = 166.19 to 207.66 x = 112.04 to 154.19
Edge stream (``edge_*``)   66    west  M4    y = 29.68 to 44.27   y = 13.55 to 33.23
Score stream (``score_*``) 66    east  M4    y = 14.70 to 30.54   y = 4.33 to 17.48
Register port (``reg_*``)  75    south M5    x = 25.16 to 46.09   x = 22.48 to 43.31
clk and rst_n              2     south M5    x = 84.11 to 84.20   x = 67.60 to 67.69
scan_in[0] to scan_in[2]   3     south M5    x = 0.78 to 0.97     x = 0.78 to 1.55,
                                                                  all nine
scan_in[3] to scan_in[8]   6     south M5    x = 208.43 to 209.29
scan_en                    1     south M5    x = 115.88           x = 8.36
scan_out[0] to scan_out[8] 9     south M5    x = 93.80 to 94.96   x = 73.93 to 79.60
========================== ===== ===== ===== ==================== ====================

The source row pins now fill the north-east 44 um of the north edge, and
the scan inputs are split between the two southern corners.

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
The figures, from the recorded sign-off of the layout of commit d9da2f9, are
listed below.

================================== ==================================================
Figure                             Value
================================== ==================================================
Power of one copy at full load     51.3 mW, 1.62 W per mm2
Power of 32 copies at full load    1.64 W
VDD drop in the block              2.81%
VSS drop in the block              2.77%
VDD drop left to the top           0.19%
VSS drop left to the top           0.23%
================================== ==================================================

13.3 Macros
-----------

The seven SRAM macros are listed below with the power of an access in every
cycle of 943 ps, which the power datasheet "sddmm_engine release 3.0:
Power" (section 3) and the IR analysis take from the design specification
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
reset's minimum length is 40 ns (interface specification, section 8.3).
The clock figures of the final layout of commit d9da2f9 are listed below,
from the project's clock check with extracted parasitics and from the
Liberty models. Register skew, without the setup uncertainty, is bounded at
64 ps by the derivative's design specification (section 4), and the port
registers at 5% of the period (47 ps) from the mean arrival. The tag macro
rows give each macro's clock pin against the mean of the miss entries'
registers. The 142 spare flops are left out, because the timer passes no
clock edge through their cluster gates, whose enables are tied high.

======================================= ===================== ==================
Figure                                  clk                   reg_clk
======================================= ===================== ==================
Mean arrival at SS                      276.0 ps              85.0 ps
Mean arrival at FF                      160.7 ps              51.0 ps
Arrival range at SS                     239.5 to 309.9 ps     75.8 to 94.1 ps
Arrival range at FF                     137.9 to 182.8 ps     46.0 to 56.2 ps
Register skew at SS (bound 64 ps)       61.3 ps               6.8 ps
Register skew at FF                     40.7 ps               4.4 ps
Port register offset at SS              +6.6 ps               -1.7 ps
Port register offset at FF              +8.8 ps               +1.0 ps
Tag macros at SS (bound 64 ps)          +33.9 and +34.2 ps
Tag macros at FF                        +20.1 and +20.7 ps
Minimum period in the SS model          875.5 ps              663.8 ps
Minimum period in the FF model          565.2 ps              341.2 ps
======================================= ===================== ==================

The nine chains keep the ports and clocks of section 7, with the lengths
listed below from the routed netlist. The test patterns must be generated
again from the 3.0 netlist.

========= ========= ========== ===================================
Chain     Clock     Flops      Data from scan_in to scan_out
========= ========= ========== ===================================
0 to 6    clk       956 each   not inverted
7         clk       957        inverted
8         reg_clk   76         not inverted
========= ========= ========== ===================================

13.5 Cache at the ports and registers
-------------------------------------

The register map and the programming of section 6 are those of release 2.2,
with BUSY_CYCLES at 0x0E and STATUS[3] FILL_ERROR. The cache behind the AXI
port is given in the derivative's copy of the interface specification,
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
rows and visited by k sources in turn can cost up to 3k bursts (design
specification of the derivative, section 1). The bench figures recorded by
the sign-off of the layout of commit d9da2f9 show this. After 256 destinations two to a set were fetched once, 481
further edges to them all hit with no burst, at 8.069 cycles per edge.
After a flush of the full cache, the same rows cost 256 bursts, one each.

A flush clears all 256 valid bits together, in the ``clk`` cycle in which it
completes, as the releases clear their 128. It still waits for every score
to leave and every miss entry to be freed, and one with no traffic finishes
within a few ``clk`` cycles (interface specification, section 7.2).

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
models hold it at 0 (section 8.1). Release 2.1's models lacked the arcs of
``scan_in[2]`` (section 11), whereas the derivative's have setup and hold on
all nine scan inputs. The results on the final layout of commit d9da2f9 are
listed below.

================================ ===============================================
Check                            Result
================================ ===============================================
LEF outline and pins             210.114 x 150.66 um, 797 pins and 813 pin
                                 rectangles identical to the DEF's
LEF obstructions                 the whole outline on M1 to M9 and on the six
                                 threshold implant layers
Liberty inputs, SS and FF        639, of which 636 with setup and hold,
                                 ``rst_n`` and ``reg_rst_n`` with setup only,
                                 ``scan_en`` with none
Liberty outputs, SS and FF       154 of 154 with a clock-to-output arc
Netlist                          795 ports, 39,819 instances and 41,604 nets,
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
release 3.0. The cells start at 66.2% of the core instead of the
specification's 54%, because the die was shrunk around release 3.0's cells
and macros to save area on each of the accelerator's 32 copies.

================================ ======================== ========================
Figure                           Release 4.0              Release 3.0
================================ ======================== ========================
Outline                          190.404 x 136.620 um     210.114 x 150.660 um
Area                             26,013.0 um2             31,655.8 um2
Core                             188.244 x 134.460 um     207.954 x 148.500 um
================================ ======================== ========================

The signal pins keep the sides, layers, shapes and order of section 13.1.
Their positions along each edge, from the lower left corner, are listed
below.

========================== ===== ===== ===== ==================== ====================
Pins                       Count Edge  Layer Release 4.0 (um)     Release 3.0 (um)
========================== ===== ===== ===== ==================== ====================
AXI read (``axi_*``)       309   north M5    x = 34.38 to 63.95   x = 34.38 to 63.95
Source rows (``src_*``)    258   north M5    x = 126.44 to 152.94 x = 166.19 to 207.66
Edge stream (``edge_*``)   66    west  M4    y = 14.70 to 41.10   y = 29.68 to 44.27
Score stream (``score_*``) 66    east  M4    y = 12.49 to 27.47   y = 14.70 to 30.54
Register port (``reg_*``)  75    south M5    x = 21.23 to 41.39   x = 25.16 to 46.09
clk and rst_n              2     south M5    x = 76.24 to 76.81   x = 84.11 to 84.20
scan_in[0] to scan_in[8]   9     south M5    x = 0.78 to 1.55     x = 0.78 to 0.97 and
                                                                  208.43 to 209.29
scan_en                    1     south M5    x = 98.22            x = 115.88
scan_out[0] to scan_out[8] 9     south M5    x = 76.33 to 77.29   x = 93.80 to 94.96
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

The static drop, analysed by sign-off with each rail fed at its M9 straps
and the SRAMs at the estimated powers of section 13.3, is listed below from
the recorded sign-off of the layout of commit ec83853.

================================== ==================================================
Figure                             Value
================================== ==================================================
Power of one copy at full load     50.9 mW, 1.96 W per mm2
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

The clock figures of the final layout of commit ec83853 are listed below,
from the project's clock check with extracted parasitics. The register skew
bound stays 64 ps, because the miss path leaves 85 ps with ideal clocks on
this floorplan (design specification of the compact derivative, section 4).

======================================= ===================== ==================
Figure                                  clk                   reg_clk
======================================= ===================== ==================
Mean arrival of port registers at SS    269.6 ps              90.2 ps
Mean arrival of port registers at FF    156.4 ps              54.8 ps
Arrival range at SS                     233.4 to 301.5 ps     80.8 to 99.2 ps
Arrival range at FF                     134.5 to 177.1 ps     48.5 to 60.6 ps
Register skew at SS (bound 64 ps)       59.1 ps               7.0 ps
Register skew at FF                     38.6 ps               4.9 ps
Port register offset at SS              -7.7 ps               -1.7 ps
Port register offset at FF              +7.7 ps               -2.2 ps
Tag macros at SS (bound 64 ps)          +24 ps each
Tag macros at FF                        +13 ps each
======================================= ===================== ==================

The nine chains keep the ports and clocks of section 7, with the lengths
listed below from the routed netlist. The test patterns must be generated
from the 4.0 netlist.

========= ========= ========== ===================================
Chain     Clock     Flops      Data from scan_in to scan_out
========= ========= ========== ===================================
0 to 6    clk       950 each   not inverted
7         clk       951        inverted
8         reg_clk   76         not inverted
========= ========= ========== ===================================

14.4 Views
----------

``make compact-views`` builds the views of section 13.6 from the compact
final database into ``build/compact/flow/views/``, and ``make
compact-shift-models`` adds Liberty models of the shift mode at SS and FF
(``sddmm_engine_ss_shift.lib`` and ``sddmm_engine_ff_shift.lib``), each
written in a session that holds only its corner. The functional models hold
``scan_en`` at 0 and give it no arc, as in release 3.0. The shift models
leave it free, so that a chip can time its scan shift through the macro.
``scan_en`` must then meet setup and hold at ``clk`` and ``reg_clk`` like
any data input, and its hold at SS reaches about 240 ps after the clock
pin. ``make compact-check-views`` checks all six timing and layout views,
with the results listed below on the final layout of commit ec83853.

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
Netlist                          795 ports, 39,451 instances and 41,446 nets,
                                 equal to the DEF's
================================ ===============================================

15 Release 4.1, the power recovery
==================================

Release 4.1 is release 4.0 with 9.0% less standard-cell power at full load
("sddmm_engine release 4.1: Design Specification of the power recovery").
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

The clock tree is smaller and about 10 ps later at SS. The figures of the
final layout of release 4.1 are listed below beside 4.0's, from the clock
check with extracted parasitics.

======================================= ===================== =====================
Figure (``clk``)                        Release 4.1           Release 4.0
======================================= ===================== =====================
Mean arrival of port registers at SS    279.3 ps              269.6 ps
Mean arrival of port registers at FF    154.9 ps              156.4 ps
Arrival range at SS                     241.5 to 312.9 ps     233.4 to 301.5 ps
Register skew at SS / FF (bound 64 ps)  62.0 / 38.5 ps        59.1 / 38.6 ps
Port register offset at SS / FF         +8.4 / +9.7 ps        -7.7 / +7.7 ps
Clock pin slew at TT (bar 60 ps)        46.8 ps               41.0 ps
======================================= ===================== =====================

A top that balanced its clock to 4.0's views must take the new latency from
4.1's models. The spare clusters' flops now hang on their gates without a
buffer, so their clock pins arrive about 26 ps before the mean at SS, within
the port budget; they are idle until an ECO uses them.

15.3 Power
----------

The power of one copy is listed below, in the full-load window of the
workload run at TT, from the project's power check and the recorded
sign-off of release 4.1. The SRAM figures are the estimates of section 13.3.

================================== ====================== ======================
Figure                             Release 4.1            Release 4.0
================================== ====================== ======================
Cells at full load, TT             13.186 mW              14.495 mW
Cells at full load, SS / FF        10.842 / 17.109 mW     12.010 / 18.905 mW
Cells and SRAMs at full load, TT   50.7 mW (sign-off)     52.0 mW (sign-off)
32 copies at full load             1.62 W                 1.66 W
Idle / partial of full load, TT    5.2% / 30.3%           6.1% / 30.8%
Static drop, VDD / VSS             1.76% / 1.72%          1.68% / 1.64%
================================== ====================== ======================
