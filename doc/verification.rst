.. ============================================================================
.. verification.rst        top-level testbench, its runs and checks
.. ============================================================================

==========================================
sddmm_engine: Verification
==========================================

1 Testbench
===========

The top-level testbench ``tb_sddmm_engine`` is written from the interface
specification, not from the RTL. It instantiates the engine once as ``dut``
and drives every port. The engine's scores are checked bit for bit against
the Python reference model (``model/sddmm_model.py``). Each run loads one data
set that the model has computed, adds random timing from its seed, and ends
with ``BENCH PASS`` or with one ``BENCH FAIL`` line that gives the reason.

The bench is made of the parts listed below.

=========================== ===================================================
File                        Contents
=========================== ===================================================
tb/tb_sddmm_engine.sv       clocks, resets, stream drivers, register host,
                            scoreboard and run control
tb/tb_tests.svh             the test sequence of each run
tb/tb_axi_memory.sv         AXI4 read slave holding the feature table
tb/tb_port_checks.sv        stream, AXI, register handshake and reset rules
tb/tb_pkg.sv                data set loader, register map, random numbers
tb/gen_cases.py             writes the data sets with the reference model
tests/cases/bench/\*.hex    the data sets, one file for each kind of run
tb/tb.mk                    ``make cases`` and ``make bench``
=========================== ===================================================

``clk`` runs at the period that sign-off passes in ``+period_ns`` (943 ps),
and ``reg_clk`` at 10 ns with a phase drawn from the seed. The bench changes
every ``clk``-side input on the falling edge of ``clk`` and samples on the
rising edge, so a port output that follows an input within a cycle shows as
a change away from the clock edge. The register host works on the rising
edge of ``reg_clk``. The bench writes no file, calls no foreign code and does
not look inside ``dut``.

1.1 Data sets
-------------

``tb/gen_cases.py`` builds each data set from the model's ``edge_score``,
``pack_edge``, ``pack_row`` and ``layer_scores``. A data set is a sequence of
graph layers. Each layer holds its ``FEATURE_BASE``, its edges in stream order
with the expected score of each, one source row for each run, and the
destination rows of its feature table by byte address. The file is read by
``$readmemh``, one record a line, with the record type in bits [7:0].

====== ================= =======================================================
Type   Record            Fields
====== ================= =======================================================
1      layer             base [47:8], edges [63:48], rows [79:64], lines [95:80]
2      edge              ``edge_data`` [71:8], expected FP32 score [103:72]
3      source row        64 BF16 elements [1031:8], element 0 lowest
4      destination row   byte address [47:8], 64 BF16 elements [1071:48]
====== ================= =======================================================

Edge IDs in a file stay below 4,096. The bench writes a pass number into ID
bits [23:12] each time it replays a layer, so that every ID of a run is
scored at most once and a score that survives a reset is caught. The first
line of each file names the command that wrote it. ``make cases`` writes
them again, and the output only changes when the generator or the model
does.

1.2 Timing
----------

The stream drivers and the AXI memory draw their timing from the seed. The
edge and source row drivers leave random gaps between transfers and hold
``valid`` and the data until the transfer. The score sink drops
``score_ready`` at random. The AXI memory accepts addresses at random, returns
each burst after a random latency, interleaves the beats of different IDs,
leaves gaps between beats and can hold the address or the data channel for
a while. Random runs change these settings every 100 to 600 cycles and now
and then pause the edge stream, hold the fills or block the score stream.

A failed burst carries a non-OKAY response (EXOKAY, SLVERR or DECERR) on one
random beat and wrong data on every beat, so that a row kept from it shows
in the score.

2 Runs
======

The bench has twelve runs, named by their plusargs. They are listed below
with the review cases that each covers (DR for the first review, SR for the
second, as in the design review table), their length in ``clk`` cycles and
their time as sign-off runs them on the RTL. All twelve take about 5 s.

=================================================== ===================== ======== ========
Run                                                 Review cases          Cycles   Time (s)
=================================================== ===================== ======== ========
``+test=directed``                                  SR-1, SR-4, DR-02,    37,110   0.75
                                                    DR-03, DR-05, DR-06
``+test=errors``                                    SR-3, DR-07           8,976    0.25
``+test=random +seed=1 +fill=fast``                 DR-03, DR-04          16,791   0.55
``+test=random +seed=2 +fill=slow``                 DR-04, DR-07          22,467   0.65
``+test=layers``                                    DR-08                 8,393    0.25
``+test=registers``                                 SR-4, DR-08           20,217   0.41
``+test=compute_reset +seed=3``                     SR-2, DR-02, DR-09,   31,604   0.71
                                                    DR-10
``+test=register_reset +seed=4``                                          19,719   0.37
``+test=both_resets +seed=5 +verilator+rand+``      DR-01, DR-10          16,482   0.33
``reset+2 +verilator+seed+5``
``+test=workload``                                  DR-06                 22,677   0.53
``+test=partial``                                   DR-11 (activity)      12,497   0.19
``+test=idle``                                      DR-02, DR-12          5,021    0.15
                                                    (activity)
=================================================== ===================== ======== ========

2.1 Directed cases
------------------

The directed run takes ten layers with a flush between each. The first has
back-to-back and repeated edges to one row, which must cost one burst, and
rows with infinities, a NaN, zeros, subnormals and products beyond the FP32
range. Each lane meets an infinity alone, in a destination row and in a
source row, and an infinity times a zero. The second sends two edges to the
two cached rows of one set and a third that misses in that set, then nothing. No miss entry is live and both ways are
busy, so the miss waits in the second lookup cycle with no edge behind it
(SR-1). It is repeated behind six hits, and with the score stream blocked.

The third layer stalls lookups while a tag write is pending (DR-05). Seven
misses and an eighth in set 0 fill the miss entries while the fills are held,
and a miss in set 1 follows. Then, with the score stream blocked, 11 to 13
hits fill the score and hit FIFOs, a miss in set 0 allocates and a hit in set
1 stalls behind it. Then a miss evicts the line that the next edge wants,
which must then miss again, and a miss that evicts a valid line is followed
by edges to the same destination, which must merge and cost one burst.

The fourth layer sends a single miss after 600 idle cycles (DR-02). The fifth
writes ``FEATURE_BASE_LO`` as 0x10000040 and 0x1000007F, which must read
0x10000000, and fetches rows up to a 4 KB boundary (SR-4). The sixth shows
all its rows 300 cycles ahead of the first edge, pauses 300 cycles inside
the first run, and holds the fill of a run's last edge for 400 cycles while
later runs follow (DR-03). Exactly two rows may be taken before the first
run closes. The seventh sends 96 hits against a score stream blocked for 400
cycles (DR-06), and exactly 17 of them must be taken while it is blocked. The
eighth streams hits back to back with a miss every fourth edge and fills of
1 to 3 cycles, so that fill writes meet bank reads.

The ninth layer sends three rows to every set, one edge at a time, in the
order A, B, B, A, C, A, B. C must replace B, the row hit least recently, so
B costs two bursts and A one. Every set is tried, because a fault may sit in
the bits of one set alone. The tenth pairs source and destination rows so that
products cancel exactly, in the first adder of the tree and in the last, and
the score must be +0.

2.2 Errors
----------

Ten edges park on a burst that is made to fail, with a slow score stream so
that their replays take long. Twelve cycles after the failed burst ends, an
edge to the same row arrives while they still replay (SR-3). It must start a
second burst and score clean, while the ten are scored with FILL_ERROR. The
refetched row is then kept and hit (DR-07). A row whose neighbour in the set
failed must also stay, since the next new row takes the empty way. A random
layer follows with 12% of the bursts failing.

2.3 Random traffic
------------------

Each random run has two layers of 500 to 700 edges with a flush between. The
fast run crowds 40 destinations into eight sets that differ from set 0 in one
bit each and fills in 1 to 3 cycles, so that lines are chosen as victims while
replays still read them (DR-04). About a third of the time the streams run
without gaps or back-pressure, so that lookups, fills and bank reads meet in
every cycle.
The slow run spreads 256 destinations over all sets with fills of 5 to 200
cycles, interleaved beats and random errors.

2.4 Layers and registers
------------------------

The layers run writes both halves of ``FEATURE_BASE`` while a miss is held,
which must be dropped, and reads ``STATUS`` as 0x5. It ends the first layer
with a miss whose fill is held, flushes, and shows the second layer's edges
during the flush. ``CTRL`` must read 0x3 and ``STATUS`` 0x7, and no edge may
be taken until the old edges are scored. The second layer starts with the
first layer's last source, which must take a new row, and its feature table
has new contents at the same addresses (DR-08). A flush with no traffic must
be over by the next read, and the third layer runs at a new base.

The registers run reads all 64 addresses after reset and checks the
writable and reserved bits of each register. With ``ENABLE`` at 0 two rows
are taken and no edge. Twenty edges sent one at a time give exactly 14 hits
and 6 misses, and eight edges on one held fill give one miss and 7 merges.
``FEATURE_BASE`` writes are dropped and ``FLUSH`` waits while that fill is
held. Every counter is cleared, and ``EDGES`` is cleared again in
mid-traffic, where it must count between the edges after the request and
those after the acknowledge. That traffic has at least one failed burst, so
that all six counters are nonzero at its end. Each counter is then written
alone with the engine idle, and after each write all six are read. The one
written must read 0 and the others must keep their values.

2.5 Resets
----------

The compute reset run applies ``rst_n`` alone for 40 ns in mid-traffic, in
each of the first 16 ``reg_clk`` cycles of a ``FEATURE_BASE_LO`` read or
write, once 5 ps before a ``reg_clk`` edge and once at a random point in the
cycle (DR-09). Three more resets fall 5 ps and 1 ps before and 2 ps after a
``reg_clk`` edge with ``reg_ack`` high (SR-2), and two fall 300 ps and 5 ps
before a ``clk`` edge at which an edge is handed over (DR-10). During each
reset the streams restart with the next pass of the layer, so that an edge
and a row are offered in the first cycle the engine allows, and the first
edge after the reset misses (DR-02).

The register reset run applies ``reg_rst_n`` alone in each of 16 cycles of
a handshake, twice, with traffic running. The next request is raised in the
first ``reg_clk`` cycle after the release, so ``reg_ack`` must rise at the
tenth ``reg_clk`` edge. The both-resets run asserts both
for 40 ns, first from the random initial state that the Verilator plusargs
give, then twelve times from random traffic, held fills, a blocked score
stream and a handshake in flight (DR-01).

2.6 Load runs
-------------

The workload sends 2,688 edges over 128 rows that fill the cache exactly, in
runs of 64. After the first pass of misses every edge hits, and the score
stream is always ready. The partial run warms the cache with 128 edges and
then sends one edge every 32 cycles, and the idle run drains the engine and
leaves it enabled with no edges for 2,000 cycles before sending hits again.
In all three, two rows a set fit the cache, so every destination must be
fetched exactly once.

3 Checks
========

3.1 Scores
----------

Every score that leaves the engine is checked when it is transferred, by the
rules below. At the end of every run, and at each flush, every edge taken
since the last compute reset must have been scored.

=============================== ===================================================================
Check                           Rule
=============================== ===================================================================
value                           Bit for bit equal to the model's score, unless FILL_ERROR is 1
edge ID                         Taken earlier, not yet scored, and not taken before a compute reset
reserved bits                   ``score_data[63:58]`` is 0
FILL_ERROR                      Score 0x7FC00000 and REPLAYED 1, and a burst of the edge's
                                destination failed between 8 cycles before the edge was taken and
                                the score
clean score                     A good burst of the destination, from the edge's layer, ended after
                                the last reset or flush and after the last failed burst of that
                                destination before the edge was taken
REPLAYED                        1 on the first edge to a destination after a reset or a flush,
                                free on other clean scores
run order                       Source row n+2 is not taken while run n is still open
``ENABLE``                      No edge is taken after ``ENABLE`` = 0 has been acknowledged
flush                           No edge is taken while an edge taken before the flush is unscored
=============================== ===================================================================

The window of 8 cycles lets an edge that arrives in the cycles where the
failure is still being recorded join the failed burst. Directed runs add
exact checks of the burst count for a destination where the specification
fixes it (one burst for back-to-back edges, a refetch after a failure, a
miss on a line just chosen as victim, the row that a third row replaces).

3.2 Ports
---------

The port rules below are checked in every cycle after the first reset.

=============================== ===================================================================
Check                           Rule
=============================== ===================================================================
stream hold                     On the edge, source row, score, AR and R channels, ``valid`` stays
                                1 and the data stays stable until the transfer, except in reset
registered outputs              ``clk``-side outputs change only at a rising ``clk`` edge or while
                                ``rst_n`` is 0. ``reg_ack`` changes only at a rising ``reg_clk``
                                edge or while ``reg_rst_n`` is 0, never at once on ``rst_n``
reset                           ``edge_ready``, ``src_ready``, ``score_valid``, ``axi_arvalid`` and
                                ``axi_rready`` are 0 one picosecond after ``rst_n`` falls, at
                                every ``clk`` edge while it is 0, and at the first three ``clk``
                                edges after it rises. ``src_ready`` and ``axi_rready`` are 1 at
                                the fourth
AXI ID                          ``axi_arid`` is not that of a burst still outstanding
AXI address                     ``axi_araddr`` is 128-byte aligned, equals ``FEATURE_BASE`` plus a
                                destination times 128 for a destination that an edge in the engine
                                still needs, is in the layer's feature table, and the burst does
                                not cross a 4 KB boundary
register handshake              ``reg_ack`` rises only with ``reg_req`` at 1 and falls only with
                                ``reg_req`` at 0, or within 8 ``reg_clk`` cycles of a reset.
                                ``reg_rdata`` is stable while ``reg_ack`` is 1 for a read, and the
                                request fields while ``reg_req`` is 1
``reg_ack`` in reset            0 from the second ``reg_clk`` edge of ``reg_rst_n``, and from the
                                fourth ``reg_clk`` edge of ``rst_n`` until its release
``reg_ack`` after the release   Rises no earlier than the tenth ``reg_clk`` edge after ``reg_rst_n``
                                rises, and at that edge when ``reg_req`` has been 1 from the first
=============================== ===================================================================

3.3 Registers and resets
------------------------

The register checks are listed below.

=============================== ===================================================================
Check                           Rule
=============================== ===================================================================
values                          Reset values, reserved bits reading 0, unlisted addresses reading 0
counters                        ``EDGES``, ``SCORES``, ``MISSES`` and ``FILL_ERRORS`` equal the
                                transfers seen since the last reset or clear, and ``HITS`` +
                                ``MERGES`` + ``MISSES`` equals ``EDGES``, at the end of every run
                                and after each phase of the registers run. A write clears only
                                the counter written
status                          0 when idle, 0x5 with edges parked on a held fill, 0x7 during a
                                flush that waits for one
compute reset in a handshake    A read acknowledged before the release returns the value from
                                before the reset, one acknowledged after it the reset value. A
                                write acknowledged after the release lands in the reset registers;
                                one acknowledged before it may or may not be repeated
register reset in a handshake   The ``clk``-side registers keep their values, and the first request
                                after the release is served
=============================== ===================================================================

3.4 Watchdogs
-------------

A run fails when no stream or AXI transfer takes place for 3,000 cycles while
an edge is in the engine. The report names the oldest edge still in the
engine, the number of bursts outstanding and the state of every handshake. A
register access fails after 100 ``reg_clk`` cycles without an acknowledge or
its release, and every run has a limit of 400 us of simulated time.

4 Power windows and figures
===========================

The runs print the figures below. Sign-off takes ``cycles_per_edge`` from
the workload run and holds it to 8.0. The window figures bound the activity
that the power script reads from each run.

================================== ============ =======================================================
Figure                             Run          Meaning
================================== ============ =======================================================
cycles_per_edge                    workload     cycles between the 384th score and the 33rd from last,
                                                divided by the scores between them (all hits)
full_start_ns, full_end_ns         workload     the same interval, in ns
partial_cycles_per_edge            partial      cycles per edge taken over the window (32 expected)
partial_start_ns, partial_end_ns   partial      from the 160th edge taken to the 416th
idle_start_ns, idle_end_ns         idle         2,000 cycles with the engine enabled, drained and idle
cycles                             every run    ``clk`` cycles in the run
================================== ============ =======================================================

5 Running
=========

``make cases`` writes the data sets. ``make bench`` builds the bench with the
RTL of ``design.json`` in the simulator and runs every run, with logs in
``build/tb``. ``signoff run signoff/sddmm_engine.toml --only design,bench``
runs the same plusargs as sign-off does. A run that fails on the design as it
stands is listed in ``signoff/pending`` under ``sddmm_engine:bench:run/RUN``
with its reason. None is listed now.

6 Results
=========

All twelve runs pass on the RTL, in sign-off's ``design`` and ``bench``
checks and in ``make bench``. The directed, error, random, register and
reset runs also pass with seeds 2 to 12 (88 more runs). Before the RTL existed, the bench was run against a
behavioural stand-in of the engine (not kept in the repository) with one
fault put in at a time. Each of the 14 faults below was caught by at least
one run.

=========================================================== ==================================
Fault                                                       Caught by
=========================================================== ==================================
failed row kept as a valid line                             errors, random, registers
failed entry still matched by later edges                   errors
flush leaves lines valid                                    directed, random, layers, registers
flush leaves the run open                                   directed, layers
row register released while its edges still need it         every run
``FEATURE_BASE`` written with a miss held                   layers, registers
burst address 64 bytes off                                  every run
REPLAYED missing on merged edges                            errors, random, registers
``reg_ack`` forced low at once by ``rst_n``                 compute_reset
``axi_rready`` not forced low by ``rst_n``                  every run
flush that does not wait for the engine to drain            layers, registers
merges counted as hits                                      registers
edges taken with ``ENABLE`` at 0                            registers, compute_reset, both_resets
FILL_ERROR missing on a failed row                          errors, random, registers
=========================================================== ==================================

Sign-off's coverage check, in the full runs on commits 4fc7fe1 and 9ba1ce3, reaches 100%
of the RTL's lines and 99.75% of its branches. Before the tenth directed
layer was added the bench missed the exact zero sum of two nonzero operands
in the FP32 adder. The one branch left is the hold arm of an event counter
in ``csr``. Each counter's clock is gated by its own event or clear, so in
functional mode the counter is never clocked without one of them, and the
arm can only be reached with ``scan_en`` at 1.

Sign-off's mutant check catches 25 of the 30 mutants drawn over all modules
(26 are needed) and 18 of the 20 drawn in control logic (14 are needed). The
survivors of the earlier bench that the checks added for them now catch are
listed below.

======= ================================================= ========================================
Mutant  Change                                            Caught by
======= ================================================= ========================================
15      score slot 4 never offered, so 7 slots are used   directed, 16 edges taken while blocked
23      first stage of the compute reset synchronizer     every run, ``src_ready`` and
        not reset, so ``clk`` leaves reset an edge early  ``axi_rready`` sampled 1 at edge 3
25      a write to ``FILL_ERRORS`` clears ``SCORES``      registers, counters written alone
26      the LRU bit of set 43 follows the last fill       directed, replacement order in set 43
107     register reset synchronizer released an edge      every run, ``reg_ack`` at edge 9
        early (control draw)
======= ================================================= ========================================

The five left in the full draw and the two left in the control draw change
no transfer at any port. Three hold a clock gate open (the replay queue's
write register, bank 0 and the lane root), one opens the bank 1 gate for
fills to other banks, and one loads the first joining adder's hold register
on odd words as well. In the control draw, one leaves an adder's output stage
unloaded in reset, and the other reloads the fill path's line register in the
second half of a beat with the value it already holds. Each was applied by
hand to a copy of the RTL and simulated in lockstep with the unchanged engine,
under every run and under a compute reset swept over 64 cycles of a lone
edge's path. No ready or valid output, and no data output while valid,
differed in any cycle. Four of them change ``score_data`` while
``score_valid`` is 0, in or after a compute reset. The specification leaves
that value undefined, and it depends on SRAM outputs read in reset, so no
test can judge it. The mutant bar can therefore not be met by tests alone
with this draw. Sign-off's proofs did not decide any of the seven, also with
``patience`` at 4 and 8 ("Mutant survivors of the frozen RTL").

7 Not covered
=============

The following are not checked by this testbench.

- Metastability. The simulation has no delays, so a reset edge close to a
  clock edge shows only the order of events. The synchronizer structure is
  left to the crossing check of sign-off.
- Counter wrap at 2^32, and an event in the exact cycle of a counter clear
  (only bounds are checked).
- The latency of scores, including its shortest value (Interface
  Specification, section 7.1), and their order, which is free.
- REPLAYED on edges other than the first after a reset or flush and those
  with FILL_ERROR.
- Resets shorter than 40 ns, and resets during scan. Scan shift runs in a
  script of its own; ``scan_en`` is 0 in every run.
- Beats of one ID out of address order, ``axi_rlast`` in the wrong place and
  other AXI faults of the far side, which the specification excludes.
- Unknown values. The simulator has two states; the four-state reset
  simulation covers outputs after reset.
- ``score_data`` while ``score_valid`` is 0. The specification leaves it
  undefined, and in and after a compute reset it follows SRAM outputs read in
  reset, so two correct engines can differ there.
- The power figures themselves, timing, and the layout findings DR-11 to
  DR-15, which the power script and sign-off judge.

8 Release 1.1
=============

The 1.1 ECO adds the BUSY_CYCLES counter, and its bench is part of
``eco/busy_cycles.patch``, applied to a copy of the sources with the RTL. It
keeps the 12 runs of 1.0 and adds checks to them. The bench predicts BUSY
from the ports alone: it is 1 in the cycle that ends at a rising edge of
``clk`` when more edges than scores have been transferred at the edges before
it, counted from the compute reset. A clearing write zeroes the prediction.
The checks that 1.1 adds are listed below.

============= ================================================================
Run           BUSY_CYCLES checks
============= ================================================================
every run     exact count at the end, with the other counters
workload      cleared during the first pass of misses, with BUSY at 1 in every
              cycle of the write's handshake, so that an event falls in the
              write's cycle; the end count is checked against the window in
              which the clear may land
partial       exact count over the warm-up and the sparse phase
idle          exact count just after the idle window, so that idle cycles
              must not count, and at the end
registers     0x0E leaves the unlisted addresses and joins the counters that
              are written alone; exact counts after twenty single edges and
              after a clear of EDGES in traffic
compute_reset a read in each ``reg_clk`` cycle of its handshake against a
              compute reset; a read served after the reset must read 0, one
              served before it must lie between the counts at request and
              reset, and every read in the first cycles after a reset
              expects 0
============= ================================================================

All 12 runs pass on the patched RTL and all 12 fail on the 1.0 register
block, which reads 0 at 0x0E. The clk cycle in which an access takes effect
is not seen at the ports, so a clear made in traffic is checked against a
window. A register block in which the event wins over a clear of the same
cycle failed only the workload run, the one run that clears while busy. The
patched register unit bench (``tests/unit/interface/csr_tb.sv``, ``make
eco-unit``) checks that cycle exactly. A shift of every busy interval by one cycle changes no count and is
not seen either, and wrap at 2^32 is not simulated.

9 Release 2.0
=============

The 833 ps grade is judged on the 1.1 testbench unchanged, run at 833 ps
(``+period_ns=0.833``, from the grade's design description). All 12 runs pass
on the grade's RTL at 8.000 cycles per edge in the workload run. Because the
bench cannot change, the grade's RTL rewrites are checked against release
1.1 itself, unit by unit, as listed below.

======================== ===================================================
Check                    What it shows
======================== ===================================================
``make grade-proofs``    each of the seven rewritten units equal to its 1.1
                         unit by sequential equivalence, every output in
                         every cycle from the end of a reset, scan off
proof faults             each proof fails on a damaged copy of its unit
                         (``make grade-proof-faults``, with the cases
                         ``tests/cases/lookup_*.sed`` and ``ports_*.sed``)
lookup lockstep bench    the rewritten lookup beside the 1.1 lookup, with a
                         fill completing or failing at every offset from -2
                         to +3 cycles against an edge entering each lookup
                         stage, with the queue full, the hit FIFO full, a
                         flush and a tag write to the same set, then seeded
                         random traffic (three seeds of 215,000 cycles and
                         one four-state run of 35,000)
port lockstep bench      the six rewritten port units beside their 1.1
                         units, with stalls of the score, AR, R, edge and
                         source streams at every offset and resets during
                         traffic (three seeds of 20,000 cycles, two and four
                         states)
======================== ===================================================

Both benches compare every output in every cycle, fail on a corner case
that was never reached, and fail on their fault cases (``make grade-unit``).
The lookup bench drives the unit from a model of the eight miss entries,
which leaves out park counts. The mutant check of the grade caught 24 of 30
("Closure of the 833 ps grade (2.0)", section 6). The survivors 8 and 10, in
rewritten units, were run through the sequential equivalence job against
the unmutated units (``make grade-survivor-proofs``): survivor 8 changes
``score_data`` only while ``score_valid`` is low, which the bench does not
read, and survivor 10 only the bank 1 request. Coverage of the grade's RTL
under the bench passes sign-off's bar.

10 Release 2.1
==============

Release 2.1 has the RTL of release 2.0, so the testbench, proofs and
lockstep benches of section 9 stand for it, and the sign-off of its layout
runs the bench (all 12 runs, 8.000 cycles per edge), mutants (24 of 30) and
coverage again. Its layout adds checks of its own, each with fault cases,
listed below.

======================== ===================================================
Check                    What it shows
======================== ===================================================
``check-spares``         every cluster's names, mix and masters, tied
                         inputs, unloaded logic outputs, clock gate with
                         its enable tied low and test enable on ``scan_en``,
                         every spare flop in a scan chain and clocked from
                         ``clk`` through its gate, all fixed, and the radius
                         from every placed cell
``check-recovery``       every changed cell a like-footprint swap to a
                         higher threshold, none in the control units' cones
                         (traced from the netlist), on a clock net, a clock
                         gate, a tie or a spare, and the scan enable tree
                         only to RVT
``check-leakage``        standard-cell leakage of the full-load window at
                         SS at most 0.35 mW
``check-shift``          every path out of and into the spare flops timed in
                         ``shift`` on the final layout, setup at SS and hold
                         at FF, with no unconstrained endpoint
``check-scan``           shift through every chain, spare flops included
======================== ===================================================

The equivalence of the final layout is judged against the floorplan's
netlist, which holds the spares, because the spare flops hold their state in
every functional cycle and have no counterpart in the synthesized netlist.
The placed netlist is proved equal to the RTL with ``scan_en`` at 0.


11 Repairs
==========

The repairs' bench ``tests/unit/repairs/repairs_tb.sv`` drives the whole
engine at its ports, like the testbench, and runs one test for each fault
found at the ports (Design Review Findings, section 11) and one for a
survivor of the repaired RTL's mutant check. ``make unit-repairs`` runs the
four tests on the copy of every release (1.0, 1.1, 2.0 and 2.1, 2.2, and 3.0
to 4.1), with the repairs, in the two-state and the four-state simulator, at
the copy's ``clk`` period. ``make unit-repairs-faults`` runs the three tests
of the faults on the same copies without the repairs, where each must fail
with its fault's message. Both run in CI. The tests are listed below with
the figures of both targets at commit 1150de6, and those of
``counter_clear`` from its first runs.

============== ==================================================== ============================ ==================================
Test           What it does                                         Without the repairs          With the repairs
============== ==================================================== ============================ ==================================
reset_write    Writes FEATURE_BASE_LO while ``rst_n`` falls at 12   36 of 72 writes read 0       none lost. Writes closed at the
               offsets after the acknowledge's ``reg_clk`` edge,                                 edge before the fall were repeated
               with ``reg_req`` lowered at the acknowledge or held                               and those closed earlier cleared
               one or two edges past the fall, then reads it back
               once the ``clk`` domain has left reset
flush_rewrite  Writes CTRL = 0x2 twice while four hits wait for     FLUSH stuck at 3 of 57       FLUSH reads 0 at the first read
               ``score_ready``, which rises at 57 points a quarter  points (5 at 833 ps)         (75 cycles, 85 at 833 ps), and
               cycle apart across the second write                                               every edge is scored once
run_of_one     Streams runs of one and two edges alternately, all   26 cycles a pair             25 cycles a pair (8.333 a score),
               hits, with no back-pressure, and times the scores                                 and runs of one alone at most 9
counter_clear  Clears EDGES and SCORES four times each while a run  not run, as no repair        every count within its bounds
               of 48 hits streams, with ``reg_req`` held 0 to 3     concerns it                  (EDGES 34 of 31 to 35, SCORES 47
               edges past ``reg_ack``, then reads the counter                                    of 43 to 47 at 943 ps)
               against the events after the sampling edge and
               those from the ``reg_ack`` edge on
============== ==================================================== ============================ ==================================

``reg_bridge_tb`` judges a write over a compute reset by the ``reg_clk`` edge
at which ``reg_ack`` fell against the fall of ``rst_n``, as the Interface
Specification, section 8.2, gives it, and fails on the bridge without the
repair.

Sign-off's mutant check of release 1.0's repaired copy left survivor 17,
which drops ``~ack_level`` from ``access_valid`` in ``reg_bridge``. The
``clk`` side then performs a request in every cycle in which its
synchronized level is high, which the testbench does not see. A repeated
counter clear loses the events that follow the first one, up to a cycle
after ``reg_ack`` rose, so ``counter_clear`` fails on it in all 8 clears,
with counts 1 to 6 events below their bounds. ``make
unit-repairs-survivors``, in CI, applies
``tests/cases/bridge_access_repeated.sed`` to a copy of release 1.0's
repaired sources and requires ``counter_clear`` to fail with the message on
the case's first line. The counts bound the clear's cycle as the Interface
Specification, sections 6.1 and 6.2, place it, between the ``reg_clk`` edge
that samples the request and the rise of ``reg_ack``.

``reg_bridge_tb`` also counts the accesses of every rise of the request
level. One that no reset reaches must be performed exactly once on the
``clk`` side, and one that a reset reaches at most twice, since section 8.2
repeats an access once. The mutant fails this in every run, with 42 accesses
for a request at 943 ps.

``make check-enables`` reads the shift constraints on a layout and requires
a timed path from ``scan_en`` to every SE pin against the pin's own clock,
for setup and for hold, and no path from its arrival at the other clock. It
runs in CI on the placed layout of release 1.0 (7,342 of 7,342 pins) and as
an own check on every release's final layout. Its cases
``shift_scan_en_held``, which holds ``scan_en`` by case analysis, and
``shift_scan_en_crossing``, which drops the false paths of the other clock's
arrival, must fail. The slack of those paths is sign-off's, in the shift mode
of every release.
