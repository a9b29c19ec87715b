.. ============================================================================
.. interface.rst        ports, registers and behaviour at the boundary
.. ============================================================================

=========================================
sddmm_engine: Interface Specification
=========================================

1 Overview
==========

The sddmm_engine scores the edges of a graph layer. For every edge (source,
destination, edge ID) it multiplies the source's 64-element BF16 feature row
with the destination's row element by element and sums the 64 products in
FP32. Source rows arrive on their own stream. Destination rows are fetched
over an AXI4 read port into a two-way, 128-line cache. Scores leave on a
64-bit stream in any order. A 32-bit register port on its own clock holds the
configuration and the event counters.

Everything in this document is seen at the ports. Latency through the engine
is not specified beyond its shortest value (section 7.1), and neither is the
order of the scores. The sustained rate on cache hits is one edge every 8
cycles of ``clk`` (section 7.1).

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface. Direction is seen from the engine.

================ ====== ======= ============================================
Port             Dir    Width   Description
================ ====== ======= ============================================
clk              in     1       compute clock, 943 ps
rst_n            in     1       compute reset, active low, asynchronous
edge_valid       in     1       edge stream valid
edge_ready       out    1       edge stream ready
edge_data        in     64      edge (section 3.1)
src_valid        in     1       source row stream valid
src_ready        out    1       source row stream ready
src_data         in     256     one beat of a source row (section 3.2)
axi_arvalid      out    1       AXI read address valid
axi_arready      in     1       AXI read address ready
axi_arid         out    3       read ID, the miss entry's index
axi_araddr       out    40      byte address of a destination row
axi_rvalid       in     1       AXI read data valid
axi_rready       out    1       AXI read data ready
axi_rid          in     3       read data ID
axi_rdata        in     256     read data beat
axi_rresp        in     2       read response
axi_rlast        in     1       last beat of a burst
score_valid      out    1       score stream valid
score_ready      in     1       score stream ready
score_data       out    64      score (section 3.3)
reg_clk          in     1       register port clock, 10 ns, asynchronous
reg_rst_n        in     1       register port reset, active low
reg_req          in     1       register request level
reg_we           in     1       1 for a write
reg_addr         in     6       register word index
reg_wdata        in     32      write data
reg_ack          out    1       register acknowledge level
reg_rdata        out    32      read data, valid while reg_ack is 1
scan_en          in     1       scan shift enable, 0 in functional mode
scan_in          in     9       scan chain inputs
scan_out         out    9       scan chain outputs
================ ====== ======= ============================================

2.2 Streams
-----------

The edge, source row and score streams use a valid/ready handshake. A
transfer takes place on a rising edge of ``clk`` at which valid and ready are
both 1. A sender must hold valid and the data until the transfer. The engine
never makes an output valid depend on a ready in the same cycle, and its
ready outputs do not depend on the valid inputs in the same cycle. Every
port output is driven from a register, except that ``reg_ack`` falls as soon
as ``reg_rst_n`` is asserted, and ``edge_ready``,
``src_ready``, ``score_valid``, ``axi_arvalid`` and ``axi_rready`` are also
forced low by the compute reset as soon as it is asserted.

3 Data formats
==============

3.1 Edge
--------

An edge is one 64-bit word. The stream carries the edges of a layer sorted
by source. A run is a sequence of edges with equal sources. Edge IDs need not
be unique.

========== ======= ==========================================
Bits       Field   Meaning
========== ======= ==========================================
[63:44]    source  source node, 20 bits
[43:24]    dest    destination node, 20 bits
[23:0]     id      edge ID, returned with the score
========== ======= ==========================================

3.2 Source row
--------------

A source row holds 64 BF16 elements and is sent as four beats of 256 bits.
Beat k holds elements 16k to 16k+15, and element 16k+j lies in bits
[16j+15:16j]. One row is sent for each run, in the order of the runs in the
edge stream. The row stream does not wait for edges: a row may be sent ahead
of its first edge, and the engine accepts it as soon as one of its two row
registers is free.

3.3 Score
---------

A score is one 64-bit word.

========== ========== ================================================
Bits       Field      Meaning
========== ========== ================================================
[31:0]     score      FP32 sum of the 64 products (section 5)
[55:32]    id         edge ID of the edge
[56]       FILL_ERROR the destination row came from a failed burst
[57]       REPLAYED   the edge waited in the replay queue for a fill
[63:58]    reserved   0
========== ========== ================================================

When FILL_ERROR is 1 the score field is the quiet NaN 0x7FC00000. REPLAYED is
1 for an edge that missed or merged with an outstanding miss. The first edge
to a destination after reset or after a flush always has REPLAYED set. An
edge that hit has REPLAYED 0. Whether an edge hits or merges can depend on
timing.

3.4 Destination rows in memory
------------------------------

The row of destination d is 128 bytes at byte address FEATURE_BASE + d * 128,
element 0 in the lowest two bytes and each element little-endian. The engine
reads it as one burst (section 4).

4 AXI read port
===============

The port is an AXI4 read master with a 256-bit data bus. ``rst_n`` is the
port's ARESETn, so the far side is reset together with the engine. Each
request is one INCR burst of four 32-byte beats (ARLEN 3, ARSIZE 5, ARBURST
INCR). These values are constant and are tied at integration, so they are not
ports. ``axi_arid`` is the index of the miss entry (0 to 7), so at most eight
bursts are outstanding and no two carry the same ID. Because FEATURE_BASE is
128-byte aligned, no burst crosses a 4 KB boundary.

R beats of different IDs may interleave. Beats of one ID arrive in address
order. ``axi_rlast`` must be 1 on the fourth beat of each burst and 0
otherwise. ``axi_rready`` may be low for any number of cycles. If any beat of
a burst has ``axi_rresp`` other than OKAY (0), the whole row is treated as
failed. The edges waiting for it are scored with FILL_ERROR, the row is not
kept in the cache, and the next edge to that destination fetches it again.

5 Arithmetic
============

5.1 Products
------------

Each product of two BF16 elements is formed in FP32. The rules are applied
in this order.

1. A NaN operand, or an infinity times a zero, gives 0x7FC00000.
2. An infinity times a nonzero value gives an infinity. BF16 subnormals are
   nonzero.
3. A zero times a finite value gives a zero.
4. Otherwise the exact product is formed. BF16 subnormal operands take part
   with their exact values. A product of magnitude 2^128 or more gives an
   infinity, and one below 2^-126 gives a zero. Any other product has at most
   16 significant bits and is exact in FP32.

The sign of a product is always the exclusive OR of the operands' signs,
except for NaN.

5.2 Additions
-------------

Each addition is FP32 with these rules.

1. A subnormal operand is taken as a zero of its own sign.
2. A NaN operand, or the sum of infinities of opposite signs, gives
   0x7FC00000.
3. An infinity plus any other value gives that infinity.
4. Two zeros give -0 only when both are -0, and +0 otherwise.
5. Otherwise the exact sum is rounded to 24 significant bits, to nearest
   with ties to even, as if the exponent range were unbounded. An exact zero
   sum is +0. A rounded magnitude of 2^128 or more gives an infinity of the
   sum's sign. A rounded magnitude below 2^-126 is flushed to a zero of the
   sum's sign.

Underflow is judged after rounding. For two normal operands a sum below
2^-126 is exact, so judging before rounding would give the same results.

5.3 Summation order
-------------------

The 64 products p0 to p63 of an edge are summed as a balanced pairwise tree in
element order. Level 1 adds (p0, p1), (p2, p3) and so on. Each further level
adds adjacent pairs of the level below, and level 6 adds the sums of elements
0 to 31 and 32 to 63. The score is bit-exact to the reference model
(``model/sddmm_model.py``).

6 Registers
===========

6.1 Register port handshake
---------------------------

The register port uses a four-phase level handshake on ``reg_clk``. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The
engine performs the access in the ``clk`` domain and raises ``reg_ack``, with
``reg_rdata`` valid for a read. The host then lowers ``reg_req``, and the
engine lowers ``reg_ack``. The host may raise ``reg_req`` again only after it
has seen ``reg_ack`` low. The request fields must stay stable while
``reg_req`` is 1. ``reg_addr`` is a word index.

A write takes effect in the ``clk`` domain before ``reg_ack`` rises. A read
returns the value at the ``clk`` edge at which the access is performed,
between the ``reg_clk`` edge that samples ``reg_req`` and the rise of
``reg_ack``. With a host that answers within the cycle, an access takes 7
``reg_clk`` cycles from one request to the next: ``reg_ack`` rises on the
third ``reg_clk`` edge after the edge that samples ``reg_req``, falls on the
edge that samples ``reg_req`` low, and the next request is taken three edges
later. The bridge works for ``clk`` periods up to 40 ns.

6.2 Register map
----------------

The registers are listed below. Reserved bits read 0 and ignore writes.
Addresses not listed read 0 and ignore writes.

====== ================= ====== ========== ===========================================
Index  Name              Access Reset      Description
====== ================= ====== ========== ===========================================
0x00   CTRL              RW     0x0        [0] ENABLE, [1] FLUSH
0x01   STATUS            RO     0x0        [0] BUSY, [1] FLUSHING, [2] MISS_HELD
0x02   FEATURE_BASE_LO   RW     0x0        [31:7] FEATURE_BASE[31:7], [6:0] read 0
0x03   FEATURE_BASE_HI   RW     0x0        [7:0] FEATURE_BASE[39:32]
0x08   EDGES             RO/C   0x0        edges taken from the edge stream
0x09   SCORES            RO/C   0x0        scores sent on the score stream
0x0A   HITS              RO/C   0x0        lookups that hit a valid line
0x0B   MERGES            RO/C   0x0        lookups parked on an outstanding miss
0x0C   MISSES            RO/C   0x0        miss entries allocated (one burst each)
0x0D   FILL_ERRORS       RO/C   0x0        bursts with a non-OKAY response
====== ================= ====== ========== ===========================================

The fields behave as follows.

- ENABLE. While 0, no edge is taken from the edge stream (``edge_ready`` is
  0 within two ``clk`` cycles of the write). Edges already taken are scored.
  The source row stream is not affected.
- FLUSH. Writing 1 starts a flush (section 7). The bit reads 1 until the
  flush has finished. Writing 0 has no effect.
- BUSY. An edge has been taken from the edge stream and its score has not yet
  been sent.
- FLUSHING. A flush is in progress (equal to CTRL.FLUSH).
- MISS_HELD. At least one miss entry is allocated.
- FEATURE_BASE. Base byte address of the destination rows, 128-byte aligned.
  A write to either half while MISS_HELD is 1 is acknowledged and dropped.
- Counters (RO/C). 32 bits, counting each event once and wrapping at 2^32. A
  write of any value clears that counter and leaves the others unchanged. If
  an event falls in the cycle of the write, the counter reads 0 afterwards.
  HITS + MERGES + MISSES counts every lookup. A lookup that stalls is counted
  once, when it is decided.
- MISS_HELD stays 1 from the allocation until the fill is complete and the
  last edge parked on it has read its row, and for one cycle after.

7 Operation
===========

7.1 Normal operation
--------------------

After reset the host writes FEATURE_BASE, then CTRL.ENABLE = 1, and starts
the edge and source row streams. Each edge is looked up in the cache. On a
hit it is scored from the cached row. On a miss the engine fetches the row
and parks the edge until the row has arrived. Further edges to a destination
whose row is being fetched are parked too (a merge) and cause no second
burst. Scores leave as soon as they are ready, in any order.

An edge of a new source closes the current run, and the next run uses the
next row in the source row stream. The engine holds two rows, so the row of
run n+2 is taken only after every edge of run n has read the whole row.

With every edge a hit and no back-pressure on the score stream, the engine
scores one edge every 8 cycles, provided that each run holds at least two
edges. A run of one edge costs at most 9 cycles, because the first edge of
run n+2 follows the last edge of run n by at least 17 cycles, while run n's
row register is loaded again. An edge taken at rising edge n of ``clk`` can
have its score transferred at rising edge n+37 at the earliest.

The engine holds up to 17 edges that hit ahead of the score stream: eight in
score slots, one in the score register and the rest in the hit queue and the
lookup. If ``score_ready`` stays 0 while edges of one run that all hit are
offered, exactly 17 are taken, and ``edge_ready`` then stays 0 until a score
is taken.

7.2 Flush
---------

Software flushes between graph layers, and after changing FEATURE_BASE or the
contents of the feature table. A flush stops taking edges (``edge_ready`` is
0 from the cycle after the write reaches the ``clk`` domain), waits until
every edge taken has left as a score and no miss entry is held, invalidates
every cache line and closes the current run. A flush therefore waits for the
score stream to drain. CTRL.FLUSH then reads 0 and edges are taken again if ENABLE is 1.
The first edge after a flush starts a new run and takes the next source row,
even if its source equals the last one before the flush. Rows already taken
stay. A flush with no traffic finishes within a few ``clk`` cycles.

FLUSH must be written only after the last edge of the current run has been
taken, and no edge may be offered from then until FLUSH reads 0, because the
edges after a flush take the next source row. A write of 1 during a flush may
start one more flush after it.

7.3 Requests that meet
----------------------

The outcomes where requests meet on one address or resource are listed
below.

================================= ==================================================
Case                              Outcome
================================= ==================================================
Same destination back to back     The second edge hits, or merges with the first
                                  edge's miss. One burst is issued.
Different destinations, same set  Both ways may be used. A third destination in
                                  the set replaces the least recently used line
                                  that no waiting edge still needs. If both lines
                                  are needed, the lookup waits. Scores are correct
                                  in every case.
Use of a line                     A hit uses its line, and so does a miss that
                                  takes the line's way. A failed fill leaves its
                                  way empty and least recently used.
Fill against read at one bank     The fill write goes first and the read is
                                  delayed. No effect on results.
Edge to a destination whose       The edge starts a new burst. Edges parked on
burst failed                      the failed burst are scored with FILL_ERROR.
Edge decided in the cycle in      The edge merges with that burst. It is scored
which its burst completes or      from the filled row, or with FILL_ERROR if the
fails                             burst failed.
Flush against traffic             Edges taken before the flush starts are scored
                                  with the old cache contents. No edge is taken
                                  during the flush.
Register write against a running  ENABLE and FLUSH take effect within two
engine                            ``clk`` cycles of the write reaching ``clk``.
                                  A FEATURE_BASE write with a miss held is
                                  dropped. A counter write clears the counter.
Score order                       Free. Every edge taken is scored exactly once.
================================= ==================================================

8 Resets
========

8.1 Reset domains
-----------------

Each clock has its own reset. Both are asserted asynchronously and released
through a two-flop synchronizer in their own domain.

========== ========== ========================================================
Reset      Domain     Effect
========== ========== ========================================================
rst_n      clk        Clears every cache line, miss entry, queue, row register
                      and counter, and every register to its reset value. The
                      AXI far side is reset with it. ``reg_ack`` is withdrawn
                      within three ``reg_clk`` cycles and stays low until
                      ``clk`` has left reset.
reg_rst_n  reg_clk    Resets the ``reg_clk`` half of the register bridge.
                      ``reg_ack`` falls at the assertion. Registers in the
                      ``clk`` domain keep their values.
========== ========== ========================================================

While ``rst_n`` is asserted no stream port takes or offers a transfer: the
ready and valid outputs fall with the reset, before the next clock edge.

The release is counted in rising edges of ``clk``, edge 1 being the first
after ``rst_n`` rises. Every ready and valid output is still 0 as sampled at
edges 1 to 3. ``src_ready`` and ``axi_rready`` rise at edge 3, so that the
first transfer on either can take place at edge 4. ``edge_ready`` stays 0
until ENABLE has been written.

8.2 One reset alone
-------------------

A compute reset alone leaves the register port working. An access that is
still open when the bridge sees the compute reset (its request level is still
high on the ``clk`` side) is performed again once the ``clk`` domain has left
reset, so that a write lands in the freshly reset registers. ``reg_ack`` is
withdrawn within three ``reg_clk`` cycles of ``rst_n`` falling. It rises again
after the repeated access if ``reg_req`` is still 1. If the host has already
lowered ``reg_req``, the repeated access is still performed before the bridge
takes the next request. An access whose handshake closes after ``rst_n`` has
fallen is also performed again. One that closed at the last rising edge of
``reg_clk`` before ``rst_n`` fell may or may not be performed again. One that
closed earlier is not repeated, and a write of it is cleared by the reset.

A register reset alone leaves the ``clk`` domain running. An access in flight
may or may not be performed. After the release the bridge waits until the
``clk`` side has returned to idle, then takes the next request. A request
raised in the first ``reg_clk`` cycle after the release is held by the host
and served.

Counting the first rising edge of ``reg_clk`` after ``reg_rst_n`` rises as
edge 1, the bridge first samples ``reg_req`` at edge 7. ``reg_ack`` therefore
rises at edge 10 at the earliest, and at edge 10 for a request raised in the
first cycle after the release. This holds with ``clk`` at its own period, and
also when both resets are released together.

8.3 Minimum lengths
-------------------

The minimum lengths below count every clock, gate and handshake that the
reset must clear.

========== =========== ==================================================================
Reset      Minimum     Derivation
========== =========== ==================================================================
rst_n      40 ns       Four ``reg_clk`` periods: two synchronizer stages into reg_clk, one
                       cycle to close ``reg_ack`` and one of margin. In ``clk`` this is 42
                       cycles, far above the 4 that the synchronizer, the root gate enable
                       flops (reset to 1) and the leaf gates need.
reg_rst_n  40 ns       Four ``reg_clk`` periods: two synchronizer stages, one cycle to
                       clear the handshake state and one of margin.
========== =========== ==================================================================

The same 40 ns serve at every ``clk`` period up to 40 ns.

Both resets may be asserted together, from any state, for the same minimum
length. An access in flight when both are asserted together is not repeated,
and a write of it is cleared. Where they overlap otherwise, the access may or
may not be performed. At power-up both resets must be asserted, and ``rst_n``
must not be released before ``reg_rst_n`` has been asserted for its minimum
length. Before its first reset the ``reg_clk`` half of the bridge holds an
unknown request, which the ``clk`` side would otherwise take as an access. An
access in the first cycle after either reset ends is accepted: a stream
transfer in the first ``clk`` cycle in which ready is 1, and a register
request at any time after ``reg_rst_n`` is released.

9 Scan
======

In functional mode ``scan_en`` must be 0. With ``scan_en`` at 1 both clocks
run at 10 ns, every clock gate is open and the nine chains shift from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are clocked by ``clk`` and
chain 8 by ``reg_clk``. Chain lengths are given in the integration notes.
