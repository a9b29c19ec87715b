.. ============================================================================
.. protocol_model.rst        model checks of the replay protocol
.. ============================================================================

=====================================
sddmm_engine: Protocol Models
=====================================

1 Design
========

Edges that miss in the feature cache are parked in the replay queue and scored
after their fill. Cache lines, miss entries, queue slots and row registers are
therefore held and released by a protocol between ``edge_input``,
``tag_lookup``, ``miss_ctrl``, ``fill_path``, ``replay_queue`` and
``lane_issue`` (Design Specification, sections 2.1 and 2.2). Two Murphi models
check that protocol at the smallest sizes at which requests collide.

The message model (``murphi/messages.m``) lets every unit act on its own, in
any order. It covers edges and their runs, row registers, the lookup decision,
AR requests, R beats interleaved between IDs with error responses, replays,
row release and flush. Every unit checks that its state expects the message it
receives, so a message that arrives in the wrong state is an error.

The lookup model (``murphi/lookup.m``) steps the lookup pipeline one clock at
a time. It holds the L1 and L2 registers, the tag macro with its one-cycle
read, the tag hold register and its forwarding path, the valid and LRU flops,
the miss entries, the hit FIFO, the replay queue, busy lines, the tag-write
bubble, the bank conflict in ``lane_issue`` and the miss clock gate with its
enable flop. It has only the stalls and bypasses that the Design Specification
states.

Both models check the properties listed below.

=========== =================================================================
Property    Checked as
=========== =================================================================
Ownership   No line is chosen as victim or refilled while an edge other than
            those parked on its own fill still needs it. No miss entry is
            reused while an edge is parked on it. No AXI ID gets a second AR
            while its burst is outstanding.
Data        Every scored edge read a line that holds its own destination with
            every beat written, and a row register that holds its own run.
            FILL_ERROR is set exactly for edges parked on a failed burst
            before the failure. The tag word compared in L2 equals the
            macro's contents. At most one way hits, at most one entry matches.
Order       No replay starts before its fill completes. A row register is
            released only after the last edge of its run, replays included,
            has read its last word, and is loaded again only after that, so
            run n+2 waits for run n. A flush finishes only with no edge and no
            miss held.
Deadlock    No reachable state without progress (section 5.1).
=========== =================================================================

2 Message model
===============

2.1 Behaviour
-------------

Each rule is one unit taking one message. The edge port takes an edge with a
destination and a flag that tells whether its source differs from the last
edge. ``edge_input`` starts, closes and counts runs. The row stream loads the
next row beat by beat into the register that is free. The lookup decides a
hit, merge, allocation or stall in one atomic step. The read slave accepts AR
requests from a queue, keeps its own record of outstanding IDs, and returns
the beats of each burst in order, interleaved in any order between IDs, each
beat OKAY or SLVERR. ``lane_issue`` reads a line and a row register in steps
and releases the row count and the miss entry at its last step. A flush can be
written in any state.

2.2 Sizes
---------

The sizes are listed below with the reason why each is large enough.

======================= ========== ======= ====================================
Item                    Design     Model   Reason
======================= ========== ======= ====================================
Sets x ways             64 x 2     1 x 2   every destination collides
Destinations            2^20       3       one more than the ways, so lines
                                           are evicted
Miss entries            8          2       two outstanding misses and a
                                           shortage of entries
Replay queue            64         2       full queue and an edge behind the
                                           head
Hit FIFO                4          1       a full FIFO
Beats per burst, row    4          2       a first and a last beat, interleave
Read steps per edge     8 words    2       one step per beat
Row registers           2          2       as designed
Sources                 2^20       2       same or new source is all that
                                           matters
Run numbers             any        mod 4   tells a row from the one two runs
                                           earlier
======================= ========== ======= ====================================

2.3 Left out
------------

The message model has no clock. It leaves out the tag macro timing and
forwarding, bank conflicts and the miss clock gate (section 3), the score FIFO
and its credits (an edge leaves when its last word is read), ``FEATURE_BASE``,
the register port, resets and the arithmetic.

3 Lookup model
==============

3.1 Behaviour
-------------

Each rule firing is one rising edge of ``clk``. Its parameters are what the
outside drives in that cycle: an edge or none, ``arready``, an R beat for one
outstanding ID with OKAY or SLVERR, and a FLUSH write. Every decision reads
the registers as they stand in the cycle, and all updates take effect at the
end of it. The registers of ``miss_ctrl`` and ``fill_path`` (entries, AR
queue) keep their value in a cycle in which the miss gate is closed. The gate
enable flop resets to 1 and takes the enable computed from the cycle's state.

3.2 Sizes
---------

The sizes are listed below. The first run, with a hit FIFO of two and two
beats per burst, explored 29,605,961 states in 510 s, which is past the
five-minute limit, so both were cut to one.

======================= ========== ======= ====================================
Item                    Design     Model   Reason
======================= ========== ======= ====================================
Sets x ways             64 x 2     2 x 2   a tag write to another set must not
                                           be forwarded
Destinations            2^20       4       three share set 0 and force
                                           eviction, one is alone in set 1
Miss entries            8          2       two outstanding misses and a
                                           shortage of entries
Replay queue            64         2       full queue, merge stall
Hit FIFO                4          1       the stall depends only on the full
                                           flag
Beats per burst         4          1       beat order and errors are in the
                                           message model
Words per edge          8          2       a first and a last word
======================= ========== ======= ====================================

3.3 Left out
------------

The lookup model leaves out the edge skid buffer, runs and row registers
(section 2), the score FIFO and its credits, the R skid buffer (a beat is
written in the cycle it is taken), the second bank write of each beat, the
lanes after the last word, ``FEATURE_BASE``, the register port and resets
other than the reset state.

4 Rules decided by the models
=============================

The specification and the RTL must follow the rules below. Rules 1 to 5, 11
and 13 were chosen while the models were written, rule 1 because the plan's
enable failed. The others were proved by the models, so the RTL needs no
priority logic or extra forwarding for them.

1. The miss gate enable for cycle t+1 is computed from the state in cycle t
   and is 1 when an edge is in L1, an edge is in L2, any miss entry is
   allocated (pending, complete or failed), an AR request is queued or
   presented, or a burst is outstanding. Without the L2 term the gate fails
   twice (tests 6.1 and 6.2).
2. The destination match covers only entries whose fill is outstanding. A
   failed entry never matches, so the next edge to its destination allocates
   a new entry and fetches again while the failed entry's parked edges finish.
   A complete entry never matches either, and its line is valid while it
   lives, so such an edge hits. An edge stalled in L2 decides again in every
   cycle, so a merge that stalls while its entry fails turns into a miss.
3. Fill completion marks the entry complete or failed and sets the valid bit
   at the same clock edge. An edge that merges in that cycle is scored with
   that fill's result, FILL_ERROR included.
4. An edge parked on a failed fill steps through its eight words like any
   other edge and is scored 0x7FC00000 with FILL_ERROR and REPLAYED. Its line
   data is ignored. The failed entry lives, and its way stays busy, until its
   last parked edge has read word 7.
5. The stall conditions use the registered occupancy of the hit FIFO and the
   replay queue and the registered entry states. A slot or entry freed in a
   cycle can be used from the next cycle.
6. A tag write lands only in the first L2 cycle of the edge behind the
   allocating edge, never while an edge is held in L2. Forwarding is therefore
   needed in the first L2 cycle only. The written word is the word compared in
   L2 with the victim way replaced.
7. L1 moves to L2 only at the end of a cycle in which it read the macro, that
   is a cycle without a landing tag write, and in which L2 is empty or being
   left. Two allocations in successive cycles cost L1 two bubbles.
8. The victim is the least recently used way when it is not busy, otherwise
   the other way when it is not busy, otherwise the lookup stalls. A hit or an
   allocation makes the other way least recently used, and a failed fill makes
   its own way least recently used. When a lookup and a failed fill update one
   set in the same cycle both give the same value.
9. The hit compare is qualified by the valid bits. After a failed fill its
   way keeps the failed destination's tag with the valid bit 0, so one set can
   hold one tag in both ways with only one of them valid. At most one way
   hits.
10. A miss entry whose fill is outstanding always has a parked edge. A flush
    that finds no edge in the engine therefore finds no miss held and no
    burst outstanding, and the valid bits are cleared at the end of that
    cycle.
11. ``edge_input`` checks the source, closes the previous run, and counts the
    edge against its row register at one point, when the edge leaves the skid
    buffer. An edge that starts a run waits there until the next register
    holds all four beats of its row. A row register is loaded only when free.
12. The count of a row register falls when an edge reads word 7, replays
    included, so a register is never released before the last replay of its
    run.
13. A flush closes the open run. A flush with no open run changes no run. The
    next edge after a flush starts a new run even with the same source.
14. The read slave may accept AR requests in any order of time and return
    bursts interleaved. An ID is reused only after its burst has completed and
    its entry has been freed, so at most one burst per ID is outstanding.

5 Running the models
====================

5.1 Method
----------

``make model`` builds and runs both models under ``build/murphi``. It needs
the Debian package ``rumur`` and ``gcc``, and fails when either is missing. The
generated C is compiled with ``-O2 -mcx16`` and runs on every core. Idle
fields are undefined, so that an empty slot has one state. The message model
checks for a state with no enabled rule. The lookup model always has a clock,
so it checks for a state whose every successor is itself. While a flush waits
no edge is taken and every rule either makes progress or leaves the state
unchanged, and a flush can be written in every state. A reachable state from
which the engine cannot drain would therefore end in such a state, so these
checks also prove that every accepted edge is scored and every flush
completes. Progress assumes that the read slave accepts every AR and returns
every burst.

The target also runs four variants, each with one rejected rule restored,
and fails unless each finds its fault. A variant runs on one thread, which
searches breadth first in a fixed order, so its trace is the same shortest
trace on every run. The traces are kept as ``build/murphi/*.trace``.

5.2 Results
-----------

The results of the last run of ``make model`` are listed below. It ran on 15
cores that other jobs kept busy (load average 15), and times varied by up to
half between runs. The whole target, with six generations and compilations
and the single-threaded variants, took 5 min 11 s.

=============== ============ ============= ======== ========
Model           States       Rules fired   Time     Result
=============== ============ ============= ======== ========
messages        16,492,252   60,251,421    63 s     no error
lookup          11,583,361   69,040,994    117 s    no error
=============== ============ ============= ======== ========

The variants are listed below.

======================= ============================== ========================================= ========== ==========
Variant                 Restored rule                  Fault found                               States     Trace
======================= ============================== ========================================= ========== ==========
lookup_plan_gate        no L2 term in the miss gate    AR handshake with the miss gate closed    333        4 cycles
lookup_plan_gate_stall  same, arready low while gated  parked edge on an entry never allocated   1,038,719  13 cycles
messages_match_failed   failed entries match           FILL_ERROR from a burst older than the    50,418     17 rules
                                                       edge
lookup_match_failed     failed entries match           same                                      265,595    10 cycles
======================= ============================== ========================================= ========== ==========


6 Directed tests from counterexamples
=====================================

Each counterexample below must become a directed test. Cycles are the
model's, counted at the lookup stages. The testbench applies the same order
and spacing at the ports, and the condition named in each test must hold in
the RTL's own timing. X, Y and Z are destinations of one set with different
tags, and W is in another set. Every test ends with a flush, which must
complete.

6.1 Isolated miss with arready high
-----------------------------------

Found by ``lookup_plan_gate``. The engine is idle with no miss entry held.

====== ================================= ======================================
Cycle  Stimulus                          Engine
====== ================================= ======================================
1      edge E to X                       E enters L1
2      no edge                           E reads the tag macro
3      edge F to X                       E misses, entry 0 and an AR request
                                         are allocated. L1 is empty and no
                                         entry was allocated before this
                                         cycle, so the first planned enable
                                         closes the miss gate for cycle 4
4      ``arready`` = 1                   AR handshake with the gate closed. The
                                         AR register does not update, so the
                                         AR is sent twice or lost
====== ================================= ======================================

Expected: exactly one AR for X with ID 0 and one burst. F merges. E and F are
scored with REPLAYED, MISSES = 1, MERGES = 1. The fault needs only the gap in
cycle 2 and ``arready`` high in the cycle after the allocation, so the test is
also run with E alone, once after reset and once after 100 idle cycles.

6.2 Miss stalled behind two busy ways
-------------------------------------

Found by ``lookup_plan_gate_stall``. The read slave returns each burst one
cycle after its AR.

====== ================================= ======================================
Cycle  Stimulus                          Engine
====== ================================= ======================================
1      edge E1 to X                      E1 enters L1
2      edge E2 to Y
3      edge E3 to X                      E1 allocates entry 0, way 0
4                                        E2 takes E1's tag write by forwarding
                                         and allocates entry 1, way 1. E3
                                         waits in L1 while the two tag writes
                                         use the macro
5                                        fill of X completes
6      edge E4 to Y                      fill of Y completes, E1 replays
7      edge E5 to Z                      E3 hits way 0
8-10                                     E4 hits way 1 and waits for the hit
                                         FIFO. E1 and E2 finish, both entries
                                         are freed
11                                       E4 enters the hit FIFO, E5 moves to
                                         L2
12                                       E5 misses with way 0 read by E3 and
                                         way 1 held by E4, and stalls. L1 is
                                         empty and no entry is allocated, so
                                         the first planned enable closes the
                                         gate for cycle 13
13                                       way 0 is free, E5 allocates with the
                                         gate closed. The valid bit is cleared
                                         and the tag written, but entry 0 and
                                         its AR are lost
====== ================================= ======================================

Expected: one AR each for X, Y and Z, five scores, E5 scored with REPLAYED.
With eight lanes the same holds for X, Y, X, Y, Z sent back to back after X
and Y are cached with no miss held, followed by no edge for 40 cycles.

6.3 Late edge to a failed destination
-------------------------------------

Found by ``lookup_match_failed`` and, with the same order of events, by
``messages_match_failed``.

====== ================================= ======================================
Cycle  Stimulus                          Engine
====== ================================= ======================================
1      edge A to X                       A enters L1
2      no edge
3      edge B to X                       A misses and allocates entry 0
4      ``arready`` = 1, edge C to X      AR for X. B waits in L1 for A's tag
                                         write
5      R beat for X, SLVERR, last        entry 0 fails at the end of the cycle
6                                        A is taken for replay with
                                         FILL_ERROR. B in L2 finds entry 0
                                         failed but still live. It must not
                                         match, so B allocates a new entry
7                                        C merges with B's entry
====== ================================= ======================================

Expected: a second AR for X. A is scored 0x7FC00000 with FILL_ERROR and
REPLAYED. B and C are scored from the second burst, which returns OKAY, with
REPLAYED and without FILL_ERROR. MISSES = 2, MERGES = 1, FILL_ERRORS = 1. In
the design the burst has four beats, so B is sent after the last beat of the
failed burst and before A's replay has read word 7.

6.4 Merge stalled while its fill fails
--------------------------------------

Found by ``lookup_match_failed`` in an earlier run on several threads, which
gave a longer trace than the shortest one.

====== ================================= ======================================
Cycle  Stimulus                          Engine
====== ================================= ======================================
1-3    edges A to X, B to W, C to X      A and B allocate entries 0 and 1, the
                                         replay queue is full
4-5    ``arready`` = 1                   both ARs are sent, C waits in L1 for
                                         the two tag writes
6      R beat for W, OKAY                C moves to L2
7      R beat for X, SLVERR              C waits to merge on entry 0 because
                                         the queue is full. Entry 0 fails at
                                         the end of the cycle
8                                        A is taken for replay with
                                         FILL_ERROR, a queue slot frees
9                                        C decides again. Entry 0 must not
                                         match, so C allocates a new entry,
                                         here once B's entry is freed
====== ================================= ======================================

Expected: a second AR for X, C scored without FILL_ERROR when that burst is
OKAY, A scored with FILL_ERROR. In the design the replay queue holds 64
edges, so the test first parks 64 edges on bursts whose R beats are held
back, with C's merge target among them.

6.5 Replayed line chosen as victim
----------------------------------

Found during development in a variant of the message model that freed a
miss entry when its last parked edge was issued and did not count an issuing
replay as busy (Design Review Findings, DR-04).

1. Edge P to X misses, the burst returns OKAY within three cycles of the AR.
2. P's replay starts. P is the last edge on its entry.
3. Edges to Y and Z follow back to back, both miss. Y takes the other way.

Expected: Z stalls until P has read word 7, then takes P's way. P is scored
from X's row. The fault shows only with a fast read slave, so the test
returns every burst one to three cycles after its AR.

7 The 256-line derivative
=========================

7.1 Behaviour
-------------

Release 3.0 reads a bank only for even lane words and takes each odd word
from the half register ("Design Specification of the 256-line derivative",
section 3). The lookup model covers it with the constant ``HALF_REGISTER``.
With it set, a fill write delays only an even word, and the last word reads
no bank. An edge's use of its line ends when the last word is issued, which
frees the line and counts the edge off its miss entry, so both rules follow
one event as the specification requires. With the constant clear the model
is the released one, and ``make model`` gives the figures of section 5.2.

The sizes are those of section 3.2. Two words per edge are the fewest at
which the last word reads no bank. The derivative's two tag macros appear as
the model's one, because a tag write occupies both for a cycle and the
forwarding compares the whole set, which is what the model's macro does.

7.2 Results
-----------

``make model-lines`` builds the variant from ``murphi/lookup.m`` by checked
sed edits, runs it, and runs a second variant that must fail. In that variant
(``RELEASE_AT_READ``) the miss entry is freed only at a bank read of the last
word, as in the releases. The last run was made on a shared machine with the
verifier held to four threads (``--threads 4`` added to ``LOOKUP_FLAGS``),
and the whole target took 4 min 23 s. The released ``make model`` was run again
in the same way after the constants were added. Every model and variant gave
the states of section 5.2, the lookup model 11,583,361 states and 69,040,994
rules fired in 246 s, and the whole target took 7 min 31 s.

=================== ============ ============= ======== ==============
Model               States       Rules fired   Time     Result
=================== ============ ============= ======== ==============
lookup_lines        11,553,921   68,834,722    255 s    no error
=================== ============ ============= ======== ==============

The variant is listed below.

========================= ============================== ================================ ========== ========
Variant                   Restored rule                  Fault found                      States     Trace
========================= ============================== ================================ ========== ========
lookup_lines_bank_release entry freed at a bank read of  parked counts match the queue    55,451     8 cycles
                          the last word                  (invariant)
========================= ============================== ================================ ========== ========

7.3 Counterexample
------------------

The trace below was found by ``lookup_lines_bank_release``. Edges A to E go
to one destination X, and the read slave returns the burst in the cycle after
its AR. D and E take no part in the fault.

====== ================================= ======================================
Cycle  Stimulus                          Engine
====== ================================= ======================================
1      edge A                            A enters L1
2      edge B                            A reads the tag macro
3      edge C                            A misses and allocates entry 0, B
                                         moves to L2
4      ``arready`` = 1                   AR for X. B merges with entry 0, C
                                         waits in L1 for the tag write
5      R beat for X, OKAY, last, edge D  fill complete, C moves to L2
6      edge E                            C hits, A is taken for replay
7                                        A reads the bank for word 0
8                                        A's word 1 is issued from the half
                                         register and A is scored, but no bank
                                         read frees A from entry 0, so the
                                         entry counts two parked edges where B
                                         alone is left
====== ================================= ======================================

With this rule no entry is ever freed. After eight misses every entry is
held, the lookup stalls and ``edge_ready`` stays low. The testbench copy's
``entry_release`` run sends rounds of eight misses, each after the last has
finished, and checks that every round is fetched and that MISS_HELD falls
once its edges are scored.

7.4 Left out
------------

Besides what section 3.3 leaves out, the derivative run leaves out the
following.

- The half register's contents. An odd word takes the data that the even
  word before it read, and the line stays busy until the odd word is issued,
  so a fill of that line is already an error of the model.
- Lane words 2 to 5, so a fill that delays an even read after an odd word of
  the same edge is not modelled. The ``fill_collision`` run covers it.
- The leaf gate of the valid and LRU bits. The model writes those bits in
  every cycle that changes them, and the ``merge_after_allocate`` run covers
  the gate's enable.
- The bank of a line. The model's two sets stand for two banks, so a fill
  delays only reads of its own set.
