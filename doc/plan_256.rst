.. ============================================================================
.. plan_256.rst        specification of the 256-line derivative
.. ============================================================================

=========================================================================
sddmm_engine release 3.0: Design Specification of the 256-line derivative
=========================================================================

1 Design
========

Release 3.0 is a derivative of the sddmm_engine for graph layers whose
destination rows do not fit in 128 lines. Its feature cache is two-way with
256 lines of 128 bytes (32 KB), twice the capacity of the releases. A layer
that touches at most two destination rows in each set fetches every row
once. Rows beyond two in one set still evict one another under the released
LRU rule, so a set shared by three rows and visited by k sources in turn can
cost up to 3k bursts.

The ports, registers, arithmetic, resets and scan are those of release 2.2,
and what changes at the ports is stated in the derivative's copy of
"Interface Specification". The derivative meets every target of the
specification at 943 ps, the outline rules included, so its die is larger
than the releases' and it is not a drop-in for them. Releases 1.0 to 2.2 are
not changed and rebuild byte for byte. The level, clocks, modes and ports
keep their released names, and the sign-off configuration is
``sddmm_engine_256_lines`` (``signoff/sddmm_engine_256_lines.toml``).

2 Memories
==========

The seven macros are listed below with the power that the IR analysis takes
for each, accessed in every cycle.

============== ================== ============ ======== ====================================
Instance       Macro              Size (um)    mW each  Use
============== ================== ============ ======== ====================================
u_bank0..3     fakeram7_256x256   33.25 x 84.0 6.0      data banks, bank = ``set[1:0]``
u_tag0, u_tag1 fakeram7_64x28     14.63 x 6.0  1.0      tag words, ``u_tag1`` for ``set[6]`` = 1
u_replay       fakeregfile_64x64  8.36 x 28.0  1.5      parked edges, as released
============== ================== ============ ======== ====================================

The macros draw 27.5 mW in all, against 14.5 mW in the releases. These powers
are estimates. The bank figure is the specification's 3.0 mW for the 256x128,
doubled for the doubled word width, and is conservative because a bank is
read in only half the cycles of a line (section 3.1).

The set is ``destination[6:0]`` and the tag ``destination[19:7]``. The line
of set s and way w lies in bank ``s[1:0]`` at the addresses ``{s[6:2], w, k}``
for bank words k = 0 to 3. A bank word holds two lane words, and lane word n
is the lower half of bank word ``n[2:1]`` for even n and its upper half for
odd n. A tag macro is addressed by ``set[5:0]`` and holds
``{tag_way1, tag_way0}`` in 26 of its 28 bits.

A 256x256 bank has 523 signal pins on one 84 um edge, against 267 on the
256x128. Its views are typical only, with the 256x128's clock-to-output of
218 ps, so paths through every macro are designed for 316 ps (218 ps scaled by
1.45) and a setup of 50 to 73 ps. The project writes its own simulation model
of the 256x256 with the LEF's pins, as for the other macros.

3 Changes by unit
=================

The units that change against release 2.2 are listed below. Every other unit
is as released.

=============== ================================================================
Unit            Change
=============== ================================================================
sddmm_pkg       128 sets, 13-bit tags, 256-bit bank word of two lane words,
                bank address ``{set[6:2], way, bank_word}``
tag_lookup      two tag macros selected by ``set[6]`` from a first-stage flop,
                256 valid and 128 LRU flops behind their own leaf gate
                (section 4), a flush clears all 256 valid bits
fill_path       R beat b is written in one cycle as bank word b (the releases
                write two words per beat)
bank_array      four 256x256 banks, a 256-bit four-to-one read select
half register   128 flops behind their own leaf gate at the bank side of the
                lane word bus, loaded by every even-word read
lane_issue      steps lane words 0 to 7 as released. An even word reads bank
                word ``word[2:1]``, an odd word reads no bank and takes the
                half register
=============== ================================================================

3.1 Lookup and lane words
-------------------------

The lookup keeps the released stalls and bypasses. The tag write after an
allocation occupies both tag macros for one cycle, which is the released
bubble, and the written word is forwarded to a lookup of the same set
(matched on all seven bits) whichever macro that lookup reads.

An even lane word reads its bank, passes the lower half to the lanes and
loads the upper half into the half register, from which the odd word is
taken. A fill write still wins its bank, but it can delay only an even-word
read, which becomes a bubble as released. The lanes, the adder tree and the
score path are unchanged, so an edge takes 8 cycles on hits.

3.2 End of a line's use
-----------------------

An edge's use of a line ends at one event, the issue of its lane word 7 to
the lanes. That event ends the line's busy time, and it counts the edge off
its miss entry, which is freed once its fill is complete and its last parked
edge has passed the event. In the releases this is the granted bank read of
word 7. In the derivative it is the cycle after the granted read of bank
word 3, because word 7 comes from the half register and reads no bank.

An implementation that still waits for a bank read of word 7 frees no entry.
After eight misses every entry is held, the lookup stalls and ``edge_ready``
stays low. The pipeline model's derivative run checks this release step
("Protocol Models", section 7). The row register count falls at the same
event, as released.

4 Clocking
==========

The root gates are as released. The two leaf gates below are added, each
open in reset and with its test enable on ``scan_en``.

=================== ========================== =====================================
Gate                Registers behind it        Enabled when
=================== ========================== =====================================
valid and LRU       256 valid bits,            an allocation (victim clear, tag
                    128 LRU bits               write, LRU), a fill completion with
                                               or without error, an LRU update on
                                               a hit, a flush
half register       128 flops                  an even-word read is granted
=================== ========================== =====================================

The valid and LRU gate must open for every event that writes one of its
bits. If an allocation's victim clear were lost, the forwarded tag word would
already hold the new tag, and the next edge to that destination would hit the
evicted row and be scored wrongly with no flag.

The clock tree targets are derived as in "Design Specification", section
5.1. The miss path's 806 ps (section 6) leaves a register skew of 64 ps, and
the root gate lead of 570 ps and the port register bound of 5% of the period
stay as released. The valid and LRU gate's branch is two buffer levels deep
below the gate, which the tree builder does not balance against the miss
entries by itself, so the clock step balances gated branches and leaf
buffers against the clock's mean ("Release 3.0: register skew of the
256-line derivative").

5 Floorplan
===========

5.1 Outline
-----------

The core is sized as in the releases, for 54% at 1.4:1 with the scan flops
and taps counted. The standard cells are release 2.1's plus the half
register, the added valid and LRU bits and the larger spare count. The
estimates are listed below. The figures recorded at RTL freeze, which the
locked limits take up, stand in the run record "Release 3.0: floorplan and
trial routes".

========================================= ====================
Figure                                    Estimate
========================================= ====================
Standard cells with scan flops            5,100 um2
Taps (0.45% of the core)                  140 um2
Macros (4 x 2,793.0 + 2 x 87.8 + 234.1)   11,582 um2
Core at 54%                               208.8 x 149.2 um
Margin from core to die                   1.08 um
Die                                       31,900 um2
========================================= ====================

Without the taps the core would be 30,890 um2 (208.0 x 148.5 um). Standard
cells then cover only about 30% of the area outside the macros and their
halos, so the placement follows the data flow and must not spread.

5.2 Banks and channels
----------------------

The four banks stand flush with the north edge in two pairs, each pair with
its pin edges facing a channel, as released. A channel carries the 1,046 pins
of two banks, where the releases carry 534 in 14 um. With 2 um halos the banks
reach 4 x 33.25 + 7 x 2 + 2c = 147 + 2c um from the west edge for a channel
width c. The table gives the north-east strip that remains of a 208 um core.

============ ============ ================ ===================================
Channel      Bank reach   North-east strip Note
============ ============ ================ ===================================
20 um        187 um       21 um            room for the source-row skid buffer
24 um        195 um       13 um            under 14 um with its halo, blocked
27.4 um      202 um       6 um             releases' pin density, blocked
30.5 um      208 um       0                the banks fill the core
============ ============ ================ ===================================

The channel width is chosen by trial global routes at 20 and 24 um before the
outline is recorded at RTL freeze. A wider channel is tried only if both
overflow, and the core is then widened at 1.4:1.

5.3 Placement by data flow
--------------------------

The units are placed along the data flow.

- The fill path sits in the channels under the AXI pins. The bank select and
  the half register (about 640 cells) sit just south of the two channel
  mouths, outside the soft blockage of each mouth, and the wire from the mouth
  is counted in their budgets. The lane word bus (128 bits, 16 to each lane)
  runs south from there.
- The source-row skid buffer sits in the north-east strip under its pins. If
  the strip is blocked it sits at the top of the east channel, about 60 um
  from its farthest pin, which the input budget allows.
- The lanes sit in the band south of the banks, 149.2 - 84.0 - 2 = 63 um
  deep. The two row registers and their word select (about 1,500 um2) sit at
  its east end beside the lanes, and the adder tree runs east to the score
  FIFO at the east edge.
- The edge input, the two tag macros next to each other (equally far from
  the compare), the miss entries and the replay queue sit in the south-west,
  next to the edge pins.
- The bridge, the configuration registers, the scan ports and the clock root
  with the root gates and their enable flops sit at the south edge.

5.4 Pins, layers and power
--------------------------

Pin sides, layers and the order of pins by interface are those of "Design
Specification", section 6.3. The north edge carries 567 signal pins on M5.
Signals route on M1 to M7, and the power mesh lies on M8 and M9 with M5
straps over the SRAMs. The grid pitch is set by the IR analysis with 27.5 mW
of macros, for 3% per rail.

6 Budgets
=========

The changed paths are budgeted below. A ``clk`` path keeps 870 ps of the
943 ps period, since 943 ps less 28 ps of setup uncertainty is 915 ps and
5% OCV leaves 869 ps.

=============================================== ============
Path                                            Budget
=============================================== ============
Miss path: tag macro 316, macro select 25,      806 ps
forwarding 55, 13-bit compare 150, decision
60, allocation over 256 valid and 128 LRU
bits 180, setup 20
Bank read: macro 316, channel to select 40,     596 ps
256-bit four-to-one select 70, lane word bus
up to about 150 um 150, setup 20
Half register to the lane registers             250 ps
Fill write data from the R skid buffer to four  323 ps
banks over about 175 um: fanout and wire 250,
macro setup 73
AXI R input at 55% outside                      390 ps, first flop within 50 um
=============================================== ============

The miss path leaves 64 ps, which sets the register skew of section 4. Where
a path misses after placement, the RTL is rewritten at fixed latency and
proved equal by sequential equivalence, as in "Dr. RTL: Autonomous Agentic
RTL Optimization through Tool-Grounded Self-Improvement", sections 2 and 4.

7 Size
======

The placed cell count is estimated below.

========================================= ===========
Item                                      Cells
========================================= ===========
Release 1.0, placed                       34,000
Bank select and half register             640
192 added valid and LRU flops with logic  500
Spare cells, at most                      2,000
Total                                     37,140
========================================= ===========

The derivative is therefore about 37,000 placed cells, against the locked
ceiling of 76,000.

8 Spare cells
=============

Spare clusters follow the method of release 2.1 over the larger standard cell
region, with each cluster gate's enable on TIEHI from the start, as in
release 2.2. The budget of a one-gate fix is the 64 ps that the miss path
leaves (section 6), so the reach radius is (64 - 28.4) / 1.93 = 18.4 um and
the clusters are laid at 18 um. The control strip, where fixes are likeliest,
keeps the radius derived for release 2.1 (12.7 um). The count of section 7 is
release 2.1's scaled by area at 12.7 um, so it is an upper bound.

9 Build and checks
==================

Make applies one derivative patch (RTL, the 256x256 model, the interface
specification and the testbench copy) to a copy of release 2.2's patched
source, so the released RTL and the locked testbench are not edited. The
whole flow, from synthesis to GDS and views, runs in its own build folder
with its own settings, and the floorplan finds its objects by query.

The testbench copy keeps every released run and adds the runs below.

===================== ========================================================
Run                   Case
===================== ========================================================
second_pass           256 destinations, two per set, then a pass of hits only
set_conflict          three destinations of one set taken by several sources
                      in turn, MISSES and AR requests against the LRU rule
set_halves            destinations that differ only in ``set[6]``, an
                      allocation in one tag macro, lookups in both next cycle
fill_collision        fill writes against even and odd words of one bank
ways_busy             three destinations of one set with both ways busy
flush                 a flush, after which every set misses once
merge_after_allocate  an allocation, then an edge to the same destination in
                      the next cycle, which must merge
entry_release         eight misses whose edges all finish, then eight more
line_reset            each reset alone in the middle of a line read
===================== ========================================================

Every check of the releases applies as well, from sign-off, mutants and
coverage to the project's own checks and the CI lane through global
placement.

10 Targets
==========

Every target of the specification applies at 943 ps, as listed below.

=========================== ==================================================
Target                      Value
=========================== ==================================================
Setup, hold                 both modes at SS, hold at every corner, 5% OCV,
                            28 and 8 ps uncertainty, the port budgets
Rate on hits                8.0 cycles per edge
Static IR drop              within 3% per rail
SLVT cells                  at most 25%
Idle and partial-load power at most 12% and 40% of full load
Outline                     about 1.4:1 at 54% at the first floorplan
Pins and layers             released sides, signals M1 to M7, power M8, M9
DRC, LVS                    clean
Mutants, coverage           26 of 30 killed, 90%
Sign-off                    SIGNOFF PASS
=========================== ==================================================
