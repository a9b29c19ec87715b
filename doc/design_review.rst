.. ============================================================================
.. design_review.rst        review findings and what covers them
.. ============================================================================

=====================================
sddmm_engine: Design Review Findings
=====================================

1 Scope
=======

The plan was reviewed before design work by reviewers who saw only the
statement of work and the plan. A second review of the plan later worked four
more cases through it. Each finding below gives the failing case, its
severity, the fix and the test or run that covers it. Run names are the
testbench's plusargs (``doc/verification.rst``). Every cover named here has
run and passes, except where ``signoff/pending`` lists a
miss.

2 First review
==============

The findings of the first review are listed below.

======= ========== ================================================ ============================================== ==============================================
ID      Severity   Failing case                                     Fix                                            Covered by
======= ========== ================================================ ============================================== ==============================================
DR-01   serious    Enable flops reset to 0, so root gates stay      Enable flops reset to 1, leaf enables forced   ``both_resets`` (random start), four-state
                   closed in reset and miss entries come out        on in reset, reset length counts it            reset simulation (``make check-xprop``)
                   random; the engine deadlocks
DR-02   serious    After hits the miss gate is off, so the first    Miss gate enable also holds for an edge in     ``directed`` (first miss after idle and after
                   miss's entry and AR are never written            lookup and while any entry is allocated        reset), gate-level simulation in sign-off
DR-03   serious    A row register is released before its first      Per-register edge count, release only when     ``directed`` (rows far ahead, pauses in a
                   edge or while an edge is still in flight         the run has closed and the count is zero       run, stalled last edge), ``random``
DR-04   serious    A replayed edge's line is chosen as victim       A line is busy until every edge on it has      ``random`` (fills of 1 to 3 cycles, many
                   while being read, and a fast fill overwrites it  read word 7; entries freed only then           destinations per set), message model
DR-05   serious    A stalled lookup compares against another set's  Tag word held in a stage register, the one     lookup model, ``directed`` (stall with a tag
                   tag word after a tag write used the macro        landing write forwarded into it                write pending)
DR-06   moderate   A full hit FIFO is not a stall, so the fifth     A full hit FIFO stalls the lookup              ``workload`` (every score checked)
                   hit is dropped
DR-07   serious    A burst with SLVERR leaves a valid line of bad   A failed entry leaves the line invalid and     ``errors``
                   data                                             least recently used, edges flagged, refetch
DR-08   serious    Nothing clears the cache between layers or       Flush command drains, invalidates and closes   ``layers``
                   after a base change                              the run; base writes dropped with a miss held
DR-09   serious    A compute reset during the acknowledge crossing  Hold registers without reset; rst_n crosses    ``compute_reset`` (reset in each cycle of a
                   returns reset data with reg_ack high             into reg_clk and holds reg_ack low             handshake)
DR-10   moderate   A stream port accepts a transfer at the first    Ready and valid outputs gated by the           ``compute_reset``, ``both_resets`` (port
                   clock edge of a reset                            synchronized reset, which asserts at once      checker: no transfer in reset)
DR-11   serious    One gate for the whole lane pipeline misses the  A leaf gate on every lane pipeline stage       ``partial`` with the power-ratio script on the
                   partial-load ratio                                                                              routed netlist
DR-12   serious    Always-on skid buffers and FIFOs miss the idle   Skid, hit FIFO and score FIFO data behind      ``idle`` with the power-ratio script on the
                   ratio                                            leaf gates enabled by their writes             routed netlist
DR-13   moderate   Four banks with tapped channels do not fit the   Banks span x = 0 to about 106 um, lanes in     floorplan check script, ``signoff run
                   west half                                        the strip to the east                          --early`` (taps)
DR-14   moderate   The gate enable budget assumed too little early  Enable flop beside its root gate, shallow      sign-off slack (gating checks), root gate
                   clock at the root                                enable logic into it. The tree balances the    lead in the clock check (``make
                                                                    flop with the leaves, so the lead falls on     check-clocks``)
                                                                    the flop-to-gate path
DR-15   serious    The miss path misses 943 ps once the tag macro   Paths through SRAMs designed at 316 ps, SLVT   placed timing at SS, recorded in runs/
                   has an SS figure                                 on the miss path, precomputed entry match
======= ========== ================================================ ============================================== ==============================================

3 Second review
===============

The second review's cases are listed below, with the result of the test run
on the design as it stands.

======= ========== ================================================ ============================================== ==============================================
Case    Severity   Failing case                                     Fix                                            Covered by
======= ========== ================================================ ============================================== ==============================================
SR-1    serious    A miss stalled in the second lookup cycle        The miss gate enable includes an edge in the   ``directed`` (miss waiting for a busy way with
                   allocates after the miss gate has closed, so     second lookup cycle                            no following edge), lookup model
                   its entry and AR are lost
SR-2    serious    rst_n changes reg_clk flops asynchronously       rst_n synchronized into reg_clk on both edges  ``compute_reset`` (rst_n close to a reg_clk
                   while the host samples reg_ack                   by flops reset only by reg_rst_n; reg_ack      edge with reg_ack high), crossing check
                                                                    closed by a reg_clk flop
SR-3    moderate   An edge to a destination whose burst failed      Failed entries are excluded from the match;    ``errors``, both models
                   matches the failed entry under one rule and      the edge allocates a new entry
                   refetches under the other
SR-4    moderate   A 64-byte aligned FEATURE_BASE makes a burst     FEATURE_BASE is 128-byte aligned, bits [6:0]   ``registers`` (low bits read 0), AXI checker
                   cross a 4 KB boundary                            read 0 in hardware                             (no 4 KB crossing)
======= ========== ================================================ ============================================== ==============================================

The results on the design as it stands are listed below.

======= ==========================================================================
Case    Result
======= ==========================================================================
SR-1    Fixed. The lookup model fails with the plan's enable (traces of 4 and 13
        cycles) and passes with the fix; the directed run passes.
SR-2    Fixed. The reset test asserts ``rst_n`` in each cycle of a handshake and
        checks that ``reg_ack`` changes only on ``reg_clk`` edges; it passes, and
        the crossing check accepts the synchronizer.
SR-3    Fixed. Both models fail when failed entries match and pass without;
        the ``errors`` run checks the refetch and the clean score of a late edge.
SR-4    Fixed. FEATURE_BASE bits [6:0] read 0; the ``registers`` and ``directed``
        runs and the AXI checker pass.
======= ==========================================================================

