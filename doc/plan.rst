.. ============================================================================
.. plan.rst        specification: units, clocks, floorplan and budgets
.. ============================================================================

==========================================
sddmm_engine: Design Specification
==========================================

1 Design
========

The sddmm_engine is the sampled dense-dense edge score engine of a
graph-inference accelerator, built as one ASAP7 hard macro. The accelerator
places 32 copies. The macro is one flat level with six SRAM macros and about
34,000 placed standard cells, and it runs at 1.06 GHz (943 ps) at the SS
corner (0.63 V, 100 C) with 5% on-chip variation. Hold is also met at FF.

Edges arrive sorted by source. For each edge the engine multiplies the
source's BF16 feature row with the destination's row and sums the 64 exact
products in FP32 as a balanced pairwise tree. Source rows stay in one of two
1,024-bit row registers for the whole run of their source. Destination rows
come from a two-way, 128-line cache whose misses are fetched over AXI4. Eight
BF16 multiplier lanes feed an FP32 adder tree, so an edge takes 8 cycles on
hits. What is seen at the ports is specified in "Interface Specification".

The lane count ``LANES`` sets the size. It is 8, giving 64/8 = 8 cycles per
edge. Eight is the most lanes that the statement of work allows. The planned
size of about 50,000 placed cells was an estimate. The first full synthesis at
eight lanes gave 27,048 synthesized and 33,937 placed cells, so the planned
size is corrected to about 34,000 placed cells. Nothing is padded and no
function is cut to reach either figure (run record "Lane count from the cell
count").

2 Units
=======

The units are listed below in data-flow order. Each is one module in its own
file under ``rtl/``.

================ ==============================================================
Unit             Function
================ ==============================================================
edge_input       edge skid buffer, source-run tracking, row register of each edge
src_buffer       two row registers, row load from the source stream, word select
tag_lookup       tag macro, valid and LRU bits, tag compare, tag-write forwarding
miss_ctrl        eight miss entries, destination match, allocation, AR issue
fill_path        R skid buffer, beat-to-bank writes, fill completion and errors
replay_queue     64-entry queue of parked edges, replay issue
lane_issue       replay or hit selection, score slot reservation, word stepping
bank_array       four data banks, fill-over-read arbitration, bank read select
lane_array       lane input registers, multipliers and the adder tree
bf16_mul         exact BF16 product in FP32
fp32_add         pipelined FP32 adder, round to nearest even, subnormals flushed
add_tree         per-cycle tree of 7 adders and 3 joining adders
score_output     score FIFO of 8 slots, credits, score stream
reg_bridge       register port in reg_clk, four-phase handshake into clk
csr              configuration, status and counters in clk
clock_root       root clock gates and their enable flops
rtl/mem/         SRAM, clock gate and synchronizer wrappers
================ ==============================================================

2.1 Edge flow
-------------

An edge passes these steps.

1. Input. The edge enters the skid buffer. An edge of a new source closes the
   current run and moves to the next row register, which must hold a
   complete row. Each edge counts against its row register until its last
   word has been read.
2. Lookup, first cycle. The tag macro is read at set ``dest[5:0]``.
3. Lookup, second cycle. The tag word is taken from the macro, or from the
   forwarding path, into a register that holds it while the edge stalls. The
   two 14-bit tags (``dest[19:6]``) are compared with the valid bits and the
   destination is matched against the live miss entries that have not
   failed. A hit goes to the four-entry hit FIFO. A match parks the edge in
   the replay queue against that entry. Otherwise a miss entry, a victim way
   and a queue slot are allocated, the way's valid bit is cleared, the tag
   write and the AR request are queued and the edge is parked. All of this
   takes one cycle, so the next edge to the same destination merges.
4. Fill. R beats return by ID. Beat b is written as words 2b and 2b+1 of the
   line. After the last beat the line becomes valid, unless a beat failed.
5. Issue. ``lane_issue`` takes the queue head when its entry is complete,
   otherwise the hit FIFO head, and only with a free score slot. It steps
   through words 0 to 7 of the line and of the source row.
6. Lanes. Each lane multiplies one element pair. The per-cycle tree adds the
   eight products, and the joining adders add the eight partial sums of an
   edge in word order.
7. Output. The score enters the slot reserved at issue.

2.2 Stalls
----------

The lookup stalls, and ``edge_ready`` falls, when a hit finds the hit FIFO
full, or a miss finds no free miss entry, no way that is free of waiting
edges, or no queue slot. A line is busy from the lookup that refers to it
until every edge on it has read its last word. A miss entry is freed when its
fill is complete and its last parked edge has read its last word. A row
register is released when its run has closed and its count is zero.

2.3 Protocol rules
------------------

The rules below were settled with the two protocol models ("Protocol
Models"), which check them at the smallest size at which requests collide.

- Only a miss entry whose fill is outstanding matches a destination. A failed
  entry never matches, so the next edge to its destination allocates a new
  entry and fetches the row again. A completed entry's line is valid, so such
  an edge hits.
- Marking an entry complete or failed and setting the valid bit happen on the
  same clock edge. An edge that merges in that cycle takes that fill's
  result, FILL_ERROR included.
- Edges parked on a failed fill step through all eight words like any other
  edge and are scored as 0x7FC00000 with FILL_ERROR and REPLAYED. The failed
  entry, and the busy state of its way, last until its last parked edge has
  read word 7.
- The stall tests use the registered occupancy of the hit FIFO and the queue
  and the registered entry states. A slot or entry freed in a cycle can be
  used from the next cycle.
- A tag write lands only in the first second-cycle lookup of the edge behind
  the allocating edge, so forwarding is needed in that cycle alone. Two
  allocations in successive cycles cost two bubbles.
- The victim is the least recently used way when it is not busy, otherwise
  the other way when it is not busy, otherwise the lookup stalls. A hit or an
  allocation makes the other way least recently used, and a failed fill makes
  its own way least recently used.
- The source check, the closing of the previous run and the count against the
  row register happen at one point, when the edge leaves the skid buffer. The
  count falls at word 7, replays included.
- A flush closes the open run, and with no open run it changes nothing. The
  next edge after a flush starts a new run even with the same source.

3 Memories
==========

The six macros are listed below. Their views are typical only, so timing
through them is taken with a 10% derate and the SRAM power figures are
estimates. Paths through them are designed for a clock-to-output of 316 ps,
the typical 218 ps scaled by 1.45 as an SS view would be.

=============== ================== ============== ================================
Instance        Macro              Size (um)      Use
=============== ================== ============== ================================
u_bank0..3      fakeram_256x128    16.72 x 84.0   data banks, bank = set[1:0]
u_tag           fakeram7_64x28     14.63 x 6.0    tag word {tag_way1, tag_way0}
u_replay        fakeregfile_64x64  8.36 x 28.0    parked edges
=============== ================== ============== ================================

A bank address is ``{set[5:2], way, word}``. The tag macro has no write mask,
so a tag write rewrites both ways of the set with the held word. The kit
ships no usable simulation model for ``fakeram7_64x28`` and
``fakeregfile_64x64``, so the project has its own models with the LEF's pins
in ``rtl/models/``.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are listed below.

========= ========= ======================================================
Clock     Period    Use
========= ========= ======================================================
clk       943 ps    compute domain, every unit except half of reg_bridge
reg_clk   10 ns     register port half of reg_bridge, asynchronous to clk
========= ========= ======================================================

The only data crossing is ``reg_bridge``. A request level with held address
and data crosses into ``clk`` through a two-flop synchronizer, and an
acknowledge level with held read data returns the same way. Every
configuration register and counter lives in ``clk``. The crossing is bounded
in the constraints by a maximum delay of one ``clk`` period.

4.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer. Every other flop has a synchronous reset, because
ASAP7's scan flops have none. Every clock gate is open while its domain is in
reset: root enable flops reset to 1 and leaf enables are forced on. The
bridge's hold registers have no reset. ``rst_n`` also crosses into
``reg_clk`` through a synchronizer of its own that samples both edges and is
reset only by ``reg_rst_n``, so that ``reg_ack`` is closed by a ``reg_clk``
flop and never changes asynchronously to ``reg_clk``. The minimum lengths are
derived in the interface specification, section 8.3.

4.3 Modes
---------

The timing modes are ``func`` (``scan_en`` = 0, clk at 943 ps, reg_clk at
10 ns) and ``shift`` (``scan_en`` = 1, both clocks at 10 ns). Scan uses nine
chains, eight on ``clk`` and one on ``reg_clk``, balanced in length. Flops are
swapped for SDFH cells after the floorplan and stitched by location after the
first global placement. No chain ends on a synchronizer's first stage. Each
clock gate's test enable is tied to ``scan_en``.

5 Clock gating and power
========================

The clock tree's trunk must stop when the engine idles, so the large gates
sit near the root. A root gate's clock pin sees each edge well ahead of the
leaves behind it (its lead, bounded in section 5.1), so its enable comes from
a flop placed beside it, computed one cycle ahead by shallow logic. The gates
are listed below.

=================== ============================================= ==================================
Gate                Registers behind it                           Enabled when
=================== ============================================= ==================================
lanes (root)        lane registers, multipliers, adder tree       an edge is in the lanes or tree
bank 0 to 3 (root)  each bank's clock pin                         that bank is read or written next
miss (root)         miss entries, fill path, AR issue             an edge in lookup, an entry
                                                                  allocated, or AR or R pending
row 0, 1 (leaf)     each row register, per 256-bit beat           that beat loads
skid, FIFO (leaf)   port skid buffers, hit FIFO, score FIFO       that entry is written
stage (leaf)        each lane pipeline stage                      its incoming valid bit
always on           handshake state, pointers, valid, LRU, bridge
=================== ============================================= ==================================

The miss gate's enable includes an edge in the second lookup cycle, because
an edge that stalls there with no live miss entry allocates later, when the
gate would otherwise be closed. Operand isolation follows from the gated lane
input registers, which hold their values while no edge is in the lanes.

The power targets are ratios of standard-cell power, measured on the routed
netlist with extracted parasitics and the testbench's own activity.

================================================== ==========
Condition                                          Limit
================================================== ==========
Idle: enabled, no edges, 2,000 cycles              12% of full load
Partial load: one edge every 32 cycles             40% of full load
================================================== ==========

5.1 Clock tree targets
----------------------

The clock tree must meet the targets below at SS and FF on the routed layout
with extracted parasitics. They are derived from the 870 ps that a ``clk``
path keeps of its 943 ps period after 28 ps of setup uncertainty and 5% OCV
(section 7).

Register skew is the worst setup skew between two registers or SRAMs that a
data path joins, with the derates and the reconvergence credit applied and
without the uncertainty. Clock gate enables are not counted, because a gate's
clock pin leads its registers by design. The miss path is budgeted at about
780 ps, so a launching register may be clocked at most 90 ps after its
capturing register.

A root gate's lead is the time by which its clock pin sees an edge ahead of
the last leaf behind it. The lead falls on the enable path, either on the
enable logic into the flop (about 300 ps) or on the path from the flop to the
gate (about 180 ps), depending on where the tree taps the flop's clock. The
path into the flop can then absorb 570 ps of lead (870 ps less 300 ps) and
the path into the gate 690 ps, so the whole lead must stay within 570 ps.
The tree builder balances the enable flops with the leaves, so in the layout
the lead falls on the path from the flop to the gate. No lower bound is set,
because a shorter lead eases both paths.

Port registers are the first register after each input and the last before
each output. The port budgets count from the mean clock arrival at the
registers, so a port register clocked away from that mean moves its port path
by the same amount. Each port register must stay within 5% of its clock's
period of the mean, which is also sign-off's bar on this kit. ``reg_clk`` has
no register skew target, because its paths have 10 ns and its crossings are
bounded without clock latency.

The targets are listed below.

================ ======== ========= ==========================================
Figure           clk      reg_clk   Derivation
================ ======== ========= ==========================================
Register skew    90 ps    none      870 ps less the miss path's 780 ps
Root gate lead   570 ps   no gates  870 ps less the enable logic's 300 ps
Port register    47 ps    500 ps    5% of the period
================ ======== ========= ==========================================

6 Floorplan
===========

6.1 Outline
-----------

The core is a landscape rectangle of 1.4:1, sized so that the standard cells
that stand in the floorplan and the macros fill 54% of it. The floorplan
counts the scan flops, which replace the plain flops before the core is
sized, and the taps, whose share the floorplan measures in a trial pass
because the rows are cut around the macros. The outline is fixed at RTL
freeze, and its figures are listed below.

=================================== ================
Figure                              Value
=================================== ================
Standard cells with scan flops      4,696 um2
Taps (0.45% of the core)            90 um2
Macros (4 x 1,404.5 + 87.8 + 234.1) 5,940 um2
Core at 54%                         166.8 x 119.1 um
Margin from core to die             1.08 um
Die                                 20,484 um2
=================================== ================

The replay macro stands on the south edge below the banks, which leave
119.1 - 84.0 = 35.1 um, and the macro needs 28.0 um plus two halos of 2 um.
The specification's goal holds the die between 20,000 and 21,000 um2.

6.2 Placement by data flow
--------------------------

The layout follows the data flow.

- The four banks stand flush with the north edge from x = 0 to about 106 um,
  as two pairs whose pin edges face a channel of at least 14 um plus halos,
  so that the channel rows get taps. The fill path and bank registers sit in
  those channels, under the AXI pins.
- The row registers and the word select sit in the north-east, under the
  source row pins and next to the lanes.
- The edge input, the tag macro, the miss entries and the replay queue sit in
  the south-west, next to the edge pins.
- The lanes sit south of the row registers and east of the banks, where the
  bank read bus (80 to 130 um) and the row select meet. The adder tree runs
  east to the score FIFO at the east edge.
- The bridge, the configuration registers, the scan ports and the clock root
  sit at the south edge, with the root clock gates and their enable flops
  next to the clock root.

Macros keep a 2 um halo. A row segment beside a macro is either at least
14 um long or blocked, so that every row gets taps. Channel mouths get soft
blockages.

6.3 Pins and layers
-------------------

The pins are placed by interface as listed below.

================================ ======== ======
Interface                        Side     Layer
================================ ======== ======
AXI read                         north    M5
Source rows                      north    M5
Edge stream                      west     M4
Score stream                     east     M4
Register port, clock, resets     south    M5
Scan                             south    M5
================================ ======== ======

Signals route on M1 to M7. The power grid has cell rails on M1 and M2, a
mesh on M8 and M9 with its straps exported as block pins on M9, and M5 straps
over the SRAMs to reach their M4 supply pins. Static drop must stay within 3%
per rail with the block fed at its M9 pins.

7 Budgets
=========

The paths that set the clock are budgeted below against 943 ps, less 28 ps
of uncertainty and 5% OCV (about 870 ps).

=========================================== =================================
Path                                        Budget
=========================================== =================================
Miss path: tag macro 316, forward mux 55,   about 780 ps, with SLVT cells
compare 160, decision 60, allocation 170,
setup 20
Row select: clock to output, 16-to-1 of     about 330 ps
128 bits, fanout to 2,048 inputs, wire
Bank read to lane register: macro 316,      about 550 ps
4-to-1 select, 80 to 130 um of wire
Gate enable logic into its root flop        about 300 ps of 570
Enable flop to its root gate                about 180 ps
AXI R input: 55% outside                    390 ps, first flop within 50 um
=========================================== =================================

Where synthesis leaves a path short, the RTL is rewritten at fixed latency and
proved equal by sequential equivalence, the method of "Dr. RTL: Autonomous
Agentic RTL Optimization through Tool-Grounded Self-Improvement", sections 2
and 4.

The macro is one level, so flat timing across a hierarchy does not arise and
no partition budgets are split.

8 The 833 ps grade
==================

The 833 ps grade (release 2.0) is the function of release 1.1 closed at
1.2 GHz at SS, as a drop-in replacement of 1.1 on the chip. It keeps the
die, the core, every signal pin and the power pins of the released layout,
and every bar of release 1.x at the new clock. Its limits are the
specification's ``sddmm_engine_1200`` limits. The port budgets keep their
shares of the period, and the register port and scan shift keep their 10 ns.

8.1 Budgets
-----------

A ``clk`` path keeps about 763 ps of the 833 ps period after 28 ps of setup
uncertainty and 5% OCV. The grade is synthesized at 833 ps with all three
threshold flavours, so synthesis gives LVT and SLVT cells to the cones that
are short of time and leaves the rest RVT. Where synthesis still leaves a
path short, the RTL is rewritten at fixed latency, with every port event in
the cycle of release 1.1, and each rewrite is proved equal to the 1.1 unit
by sequential equivalence, as in "Dr. RTL: Autonomous Agentic RTL
Optimization through Tool-Grounded Self-Improvement", sections 2 and 4. The
rewrites are listed below.

=============== ================================================================
Unit            Rewrite
=============== ================================================================
tag_lookup      Only the macro word is compared in the decision cycle. The
                compares against the hold word and the written word are made a
                cycle earlier and kept beside those words. Every term that
                depends on the compare is built for a hit and for a miss and
                selected last, the stage clock gate enables included. Valid
                bits, LRU state and the destination match are read live.
score_output    The slot logic and the output gate's enable are built for both
                values of ``score_ready`` and selected last.
miss_ctrl       The AR load and the enable of the AR address gate are built for
                both values of ``axi_arready`` and selected last.
fill_path,      Each next state that a port valid or data enters is built from
edge_input,     flops for both values of the port and selected last, with the
src_buffer      clock gate enables one select from the port.
csr             The event counters count while their gate is open and no clear
                is written, which keeps ``edge_valid`` out of the incrementer.
=============== ================================================================

8.2 Clock tree targets
----------------------

The targets of section 5.1 are derived again at 833 ps. The miss path,
from the tag macro through the compare and decision into the miss entries
and the edge input, takes about 710 ps in the grade's routed layout with
ideal clocks (its worst slack there is 53 ps of the 763). A launching
register may then be clocked at most 53 ps after its capturing register,
and the tag macro at most 53 ps after the mean arrival at the miss entries.
The release 1.x plan budgeted 781 ps behind the macro and asked for the
macro to lead by 18 ps, a figure that the grade's synthesis and rewrite
remove. The enable logic keeps its 300 ps, which leaves a root gate lead of
463 ps. Port registers keep within 5% of the period.

================ ======== ========= ==========================================
Figure           clk      reg_clk   Derivation
================ ======== ========= ==========================================
Register skew    53 ps    none      763 ps less the miss path's 710 ps
Tag macro clock  53 ps    none      763 ps less the 710 ps behind the macro,
after the miss                      against the miss entries' mean arrival
entries
Root gate lead   463 ps   no gates  763 ps less the enable logic's 300 ps
Port register    41 ps    500 ps    5% of the period
================ ======== ========= ==========================================

8.3 Power
---------

Dynamic power rises with the clock, by about 13%, and LVT and SLVT cells
leak about ten and a hundred times as much as RVT. The idle and partial
ratios are judged at TT at 833 ps, as in release 1.x, and each SRAM draws
the specification's figure at 833 ps (3.40, 1.70 and 1.14 mW when accessed
in every cycle), the same energy per access as at 943 ps.

9 Release 2.1: spare cells and leakage recovery
===============================================

Release 2.1 is a base-layer revision of the 833 ps grade. It keeps the
grade's RTL, constraints, die, pins and macro placement, and its limits are
the specification's ``sddmm_engine_1200`` limits. It adds spare cells, so
that a late logic fix can be made in metal alone, and recovers leakage, so
that the idle ratio also holds at SS.

9.1 Leakage budget
------------------

At SS the idle ratio of release 2.0 is (0.977 mW + idle leakage) over
(11.832 mW + full-load leakage), with idle leakage 1.28 times full-load
leakage. It meets 12% once full-load leakage at SS is below about 0.38 mW.
The target is 0.35 mW, which leaves room for the spares' clock pins. SLVT
cells carry about 73% of the leakage at SS, LVT 17% and RVT 10%, so the
recovery swaps SLVT and LVT cells to a higher threshold where their paths
have slack.

The control units (lookup, miss control, fill path, port units, register
block), the clock tree and the spare cells keep the flavours that the flow
gives them, because a threshold is an implant and a metal-only fix can not
restore one. The recovery takes its cells from the lanes, the adder tree,
the source buffer and the bank reads. A cell qualifies only where every
path through it starts and ends at registers, macros or ports of those
units. The kit's R, L and SL cells of one function and drive share their
size and pins, so a swap changes neither placement nor routing, and it is
judged by incremental timing with the extracted parasitics of the routed
layout. Every path through a swapped cell keeps 15 ps of setup slack at SS,
or the layout's starting slack where that is less.

9.2 Spare cell radius
---------------------

A one-gate fix replaces a wire between a driver and its load by a spare
gate within reach of both. Its cost at SS is the spare gate's delay plus
the delay that the wire to and from the spare adds. The table gives the
figures, for an RVT NAND2x1 spare at 40 ps input slew and a fix routed on
M2 and M3 (0.185 and 0.154 fF/um, 0.169 fF/um on average).

=================================================== ==========
Figure                                              Value
=================================================== ==========
Spare NAND2x1 RVT, one input pin of load            28.4 ps
Spare NAND2x1 RVT, delay per fF of load             6.3 ps
Typical driver (x2 LVT), delay per fF of load       5.1 ps
Wire delay of 12.5 um of M2 (distributed RC)        under 1 ps
Cost of a spare at radius r                         28.4 ps + 1.93 ps/um x r
=================================================== ==========

The budget of a fix is the 53 ps that the miss path, the grade's longest
control path, leaves of the period (section 8.2). The radius is then
(53 - 28.4) / 1.93 = 12.7 um, and 12.5 um is used. In the control strip,
where fixes are likeliest, the clusters stand on a square pitch equal to
that radius, so that every point of the strip reaches two clusters within
12.5 um and each cluster lies within 8.8 um (12.5 um over the square root
of two). The control strip is the strip under the banks (35 um deep and
111 um wide from the core's west edge) and the channel between banks 0 and 1.

The clusters are laid on a square lattice of each region whose pitch
reaches every point within the radius, less half the diagonal of the 1 um
grid on which coverage is sampled. A site on a macro, a halo or a bank
channel's mouth moves to the nearest free spot on the rows, and points left
uncovered get further clusters, each placed where it covers most of them.
The count and area follow from the grid (section 9.4).

9.3 Cluster contents
--------------------

The 1.1 ECO's synthesis added 289 cells, most of them INVx1 (49), OA332
and AO32 muxes (83), NAND2x1 (30), AND2 and OR2 (42) and SDFHx1 (32), with
one clock gate and the BUFx16f clock buffer behind it. A metal fix maps such
logic onto simple gates, so each cluster holds ten cells at RVT and the
drive strengths that the design uses.

================ ======= ==================================================
Cell             Count   Connection
================ ======= ==================================================
INVx1            2       input tied low
NAND2x1          1       inputs tied low
NOR2x1           1       inputs tied high
AOI21x1          1       inputs tied low
OAI21x1          1       inputs tied high
XOR2x2           1       inputs tied low
BUFx2            1       input tied low
SDFHx1           2       D tied low, SE on scan_en, in a scan chain, clock
                         from the cluster's clock gate
ICGx1            1       the flops' clock gate, enable tied low, test enable
                         on scan_en
TIELOx1, TIEHIx1 1 each  hold the inputs above
================ ======= ==================================================

Each cluster in the control strip also holds a spare ICGx1, clocked and
tied like the flops' gate, and a BUFx16f clock buffer on the cluster's
gated clock, since the 1.1 ECO needed both. Logic outputs are left
unconnected.

A spare flop or clock gate with its clock tied is an unclocked register,
which the scan stitch, the constraint checks and sign-off reject. The
spares' clock gates therefore hang on a root branch that is gated at idle:
the miss branch in the control strip and the lanes' branch elsewhere. Their
flops shift with the chains in the ``shift`` mode and receive no clock edge
in ``func``. All spares are placed with the floorplan, before global
placement, and fixed. Ties, logic spares and each cluster's clock net are
held from the start, and the clocked spares once the clock tree is built,
since a held sink stops the tree builder.

9.4 Count and cost
------------------

On the released floorplan the grid gives 87 clusters: 80 on the lattice and
7 patches, 48 of them in the control strip. They hold 1,227 cells in
185 um2, 3.4% of the placed cells and 3.3% of the cell area, and add 357
clock pins, all behind the miss and lanes root gates, which close at idle.
Their leakage at SS is 3 uW. Release 2.1's run record gives the measured
figures.
