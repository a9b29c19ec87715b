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
more cases through it. The plan of the 833 ps grade had a review of its own
(section 4), and its RTL rewrites were worked through, before they were taken,
by reviewers who saw only the statement of work, the plans and the RTL
(section 5). The plans of releases 2.1, 2.2, 3.0, 4.0 and 4.1 were reviewed in
the same way (sections 6 to 10). Section 11 lists faults found at the ports
after release. Each finding below gives the failing case, its severity, the
fix and the test or run that covers it. Run names are the testbench's plusargs
("Verification"). Every cover named in sections 2 to 7 has run and passes,
except where ``signoff/pending`` lists a miss.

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

4 Review of the 833 ps grade
============================

The findings on the plan of the 833 ps grade are listed below, with the
grade's answer and the run that covers each. Figures are those of the grade's
final layout (run record "Closure of the 833 ps grade (2.0)").

======= ========== ================================================ ============================================== ==============================================
ID      Severity   Failing case                                     Answer in the grade                            Covered by
======= ========== ================================================ ============================================== ==============================================
GR-01   serious    The planned miss path rewrite shortens nothing   The lookup compares only the macro word in     Routed timing of the group at SS, with the tag
                   behind the tag macro: 781 ps of logic against    the decision cycle and selects every           macro's clock against the miss entries in the
                   763 ps                                           hit-dependent term last. With the grade's      clock check ("Closure of the 833 ps grade
                                                                    synthesis the group's logic takes about 710    (2.0)", sections 3 and 4)
                                                                    ps, and the clock targets follow from that
GR-02   serious    An early destination match goes stale when a     No match or decision is registered early. The  ``make grade-proofs`` (lookup proved equal to
                   fill fails or the lookup stalls                  compares against the hold and write words are  1.1), ``make grade-unit`` (fill completing or
                                                                    registered with those words, and valid bits,   failing at offsets -2 to +3 against each lookup
                                                                    LRU and the match are read live in the         stage, with the queue full, the hit FIFO full,
                                                                    decision cycle                                 a flush and a tag write; its fault case fails)
GR-03   moderate   The shift constraints keep a 943 ps crossing     Both modes take the compute period from the    Sign-off's sdc and constrained checks of the
                   bound that the grade's limit rejects             grade's setting, so the reset and crossing     grade in both modes
                                                                    bounds are 833 ps
GR-04   moderate   A registered ``score_ready`` changes the port    ``score_ready`` stays unregistered. The slot   Sign-off slack of the grade at SS, the locked
                   behaviour                                        logic and the output gate's enable are built   testbench at 833 ps, ``make grade-unit``
                                                                    for both values and selected last. The data
                                                                    keeps its clock gate (section 5, RP-2)
GR-05   moderate   The AR address gate's enable from                The AR load and the address gate's enable are  Sign-off slack of the grade at SS,
                   ``axi_arready`` had no planned answer            built for both values of ``axi_arready`` and   ``make grade-proofs``
                                                                    selected last, two cells from the port
======= ========== ================================================ ============================================== ==============================================

5 Review of the grade's rewrites
================================

Before the rewrites were taken, each was worked through case by case by a
reviewer with no part in it, who saw only the statement of work, the plans
and the RTL of both versions, and who ran lockstep simulations of its own.
The findings on the lookup (RV) and on the port units (RP) are listed below.
Every case not listed was found equal to release 1.1 with no remark.

======= ========== ================================================ ============================================== ==============================================
ID      Severity   Case                                             Result                                         Covered by
======= ========== ================================================ ============================================== ==============================================
RV-1    none       A fill of the edge's line completes or fails at  Equal. A fill in the decision cycle itself     ``make grade-unit``, ``make grade-proofs``;
                   each offset around both lookup stages            is not seen in either version, and the edge    the outcome is now stated in the interface
                                                                    merges with the completing burst               specification, section 7.3
RV-2-6  none       RV-2 to RV-6: stalls in stage 2, back-to-back    Equal. The merge still completes in one        ``make grade-unit``, ``make grade-proofs``
                   edges to one set, flush, reset mid-lookup,       cycle, and each gated register loads exactly
                   clock-gate enables                               when 1.1 loads it
RV-7    minor      ``scan_en`` high in functional cycles            Differs, as 1.1 does not work so either. The   The proofs hold ``test_enable`` at 0; scan
                                                                    proofs hold scan off                           shift through every chain (``check-scan``)
RV-8    moderate   The late select may not survive synthesis        Partly kept: the group's synthesized depth     "Closure of the 833 ps grade (2.0)", section 3
                                                                    fell by one to two cells and its slack by
                                                                    about 9 ps on the mean of four seeds
RV-9    minor      An unknown compare result in four states         The RTL is more optimistic than 1.1 only for   X after reset on the RTL and the routed
                                                                    stimulus that the engine cannot produce        netlist (``check-xprop``)
RP-2    moderate   The plan loads score data through an enable      The data keeps its clock gate, whose enable    Sign-off slack of the grade at SS (clock
                   multiplexer in place of its clock gate           is one select from ``score_ready``. An enable  gating checks of the output and AR address
                                                                    multiplexer left a 93-load select unbuffered   gates included)
                                                                    in synthesis (-108 ps) and clocked 64 flops
                                                                    in every idle cycle. The AR address gate is
                                                                    kept the same way
RP-9    minor      Counters with ``scan_en`` high                   The rewritten counters count while their gate  The proofs hold ``test_enable`` at 0;
                                                                    is forced open, where 1.1 holds them. Shift    ``check-scan``, ``check-xprop``
                                                                    loads the scan input, capture runs with
                                                                    ``scan_en`` low and reset clears them
RP-11   minor      A port valid unknown after reset, in four        ``edge_input`` shows an unknown count where    ``check-xprop`` (the bench drives every valid
                   states                                           1.1 did not, and ``src_buffer`` hides one      from reset)
                                                                    that 1.1 showed
RP-13   minor      Whether synthesis keeps the two kept arms apart  Not checked in the netlist. The port groups'   "Closure of the 833 ps grade (2.0)", section 3
                                                                    slack at SS is the measure
======= ========== ================================================ ============================================== ==============================================


6 Review of release 2.1
=======================

The findings on the plan of release 2.1 (spare cells and leakage recovery
on the 833 ps grade) are listed below, with the release's answer and the
check that covers each. Figures are those of release 2.1's final layout
("Release 2.1: spare cells and leakage recovery").

======= ========== ================================================ ============================================== ==============================================
ID      Severity   Failing case                                     Answer in release 2.1                          Covered by
======= ========== ================================================ ============================================== ==============================================
GS-01   serious    Spare flops with the clock tied low stop the     Each cluster's flops hang behind a clock gate  The placement stage (stitch and constraint
                   scan stitch and fail the constraint checks       of their own, enable tied low and test enable  check), ``check-scan`` through every chain
                                                                    on ``scan_en``, on a root branch gated at      with the spare flops, ``check-spares`` and
                                                                    idle. They are stitched into the chains with   its fault cases, ``check-shift``. Sign-off's
                                                                    D tied, and held only after the clock tree     constrained check fails on the chain inputs
                                                                                                                   behind the spare flops, listed as a tool row
GS-02   serious    The Vt swap spends the margin that a metal-only  The recovery swaps only cells whose every      ``check-recovery`` (control units, clock tree,
                   fix in the control units needs                   path starts and ends in the lanes, the tree,   clock gates, ties and spares unswapped, from
                                                                    the source buffer or the bank reads, each      cones traced independently) and
                                                                    path keeping 15 ps at SS, and the leakage      ``check-leakage`` at SS
                                                                    target is 0.35 mW
GS-03   moderate   300 to 400 spare cells can not put a cluster     The grid is derived from the radius (design    ``check-spares``: the radius from every placed
                   within 15 um of every cell                       plan, section 9.2) and the count follows: 87   cell on the final layout, and a fault case
                                                                    clusters of 1227 cells                         that removes one cluster
GS-04   moderate   The spare mix lacks the clock gate and clock     Each control-strip cluster holds a spare       ``check-spares``: the mix of every cluster,
                   buffer that the 1.1 ECO needed                   ICGx1 and a BUFx16f on its gated clock         and a fault case that resizes a spare
======= ========== ================================================ ============================================== ==============================================


7 Review of release 2.2
=======================

The findings on the plan of release 2.2 (a metal-only ECO on release 2.1
that adds STATUS.FILL_ERROR and clocks every spare flop) are listed below,
with the release's answer and the check that covers each. Figures are those
of release 2.2's layout ("Release 2.2: metal-only ECO on release 2.1").

======= ========== ================================================ ============================================== ==============================================
ID      Severity   Failing case                                     Answer in release 2.2                          Covered by
======= ========== ================================================ ============================================== ==============================================
ME-01   serious    A FILL_ERROR flop on its spare cluster's clock   The flop (``spare_c04_flop0``) is clocked by   The ``errors`` run, which clears FILL_ERRORS
                   misses a clearing write made at idle, when the   the FILL_ERRORS counter's gate                 at idle after draining and reads STATUS, on
                   miss branch is closed. STATUS then reads 0x8     (``u_csr.g_counter[5].u_gate``), whose         the RTL and in sign-off's gate-level runs of
                   with FILL_ERRORS at 0, which the RTL             enable covers the event, the clear and reset   the routed netlist. ``make
                   testbench cannot see                             and which is open in ``shift``. Sign-off's     metal-fill-error-fault``: the copy with the
                                                                    clock tree comparison excepts that one flop    flag on the miss branch clock fails that run
ME-02   serious    The ECO route rips up the whole wire of every    Every net whose pins change is checked for     Sign-off's frozen check (layers M6 to M9 and
                   changed net, and 2.1 routed signals and clocks   shapes on M6 to M9 before the route, and the   V5 to V8 unchanged, ``nets_rerouted`` 183
                   up to M7. Tapping such a net moves shapes on     patch fails on one. Only those nets are        against 184); the splice's layer check
                   the frozen layers                                routed, on M2 to M5, with every other wire
                                                                    held. The counter gate's clock is tapped
                                                                    ahead of its tree buffer, since the leaf net
                                                                    reaches M6. The bound counts the 174 re-tied
                                                                    tie nets
ME-03   moderate   2.1's equivalence reference has every spare      The reference is the patched RTL's synthesis   Sign-off's equiv check of 2.2 (6 of 6) and its
                   gate's enable tied low, so the newly clocked     plus the 1,223 spare cells left unused, wired  rtl check against the patched RTL (7 of 7).
                   spare flops, the FILL_ERROR flop and the read    as in the layout with each cluster gate's      The own proof of the routed netlist against
                   path all differ, and a plain synthesized         enable on its TIEHI (``make                    the patched RTL is inconclusive and listed
                   netlist left 69 spare flops undecided            metal-reference``)                             as open
======= ========== ================================================ ============================================== ==============================================

The review also worked through hold at FF on the newly clocked scan paths,
setup of the new gates at 833 ps, both power ratios with the added clock
pins and the constrained check with the gates' enables at 1, and found them
sound. Hold on the FILL_ERROR flop's own scan path, whose clock the ECO
moves, was not among them. It failed in the layout tool (-9.1 ps at FF) and
was repaired with the cluster's spare buffer.


8 Review of the 256-line derivative
===================================

The findings on the plan of release 3.0 (a cache of 256 lines, "Design
Specification of the 256-line derivative") are listed below, with the fix
taken into that specification and the test or run that covers each.

======= ========== ================================================ ============================================== ==============================================
ID      Severity   Failing case                                     Fix                                            Covered by
======= ========== ================================================ ============================================== ==============================================
DV-01   moderate   Destinations 5, 133 and 261 share set 5. The     The claim holds for at most two rows in a set. The ``set_conflict`` test in the directed
                   first source evicts row 5 for 261, and every     Beyond two the released LRU rule applies, as   run (three rows of one set taken by several
                   later source misses on all three, 3k bursts for  the specification now states                   sources in turn, MISSES and AR requests
                   k sources with 256 lines in the cache. The plan                                                 counted against the LRU rule)
                   claimed one fetch per row for up to 256 rows
DV-02   serious    Word 7 comes from the half register and reads no One event ends an edge's use of a line, for    The pipeline model's derivative run (``make
                   bank, so the released rule that frees a miss     the busy line and for the entry alike: the     model-lines``), whose variant with the
                   entry at the bank read of word 7 never fires.    issue of its lane word 7, the cycle after the  released rule fails, and the ``entry_release``
                   After eight misses every entry is held, the      granted read of bank word 3                    test in the layers run (eight misses that all
                   lookup stalls and ``edge_ready`` stays low                                                      finish, then eight more)
DV-03   moderate   The banks reach 147 + 2c um for a channel width  Trial global routes at 20 and 24 um come       The trial global routes at 20 and 24 um in the
                   c. At 20 um the north-east strip is 21 um, at 24 before the outline is recorded at RTL freeze.  run record "Release 3.0: floorplan and trial
                   um it is 13 um, and at the releases' pin density The top of the east channel is the skid        routes"
                   (27 um) 6 um, which leaves no site for the       buffer's fallback site, about 60 um from its
                   source-row skid buffer. The plan chose c after   farthest pin
                   the outline was recorded
DV-04   moderate   The 256-bit bank select and the half register    Both sit just south of each mouth, outside its The placed timing of the bank read and half
                   (about 640 cells) were placed at the channel     blockage, and the bank read budget counts that register paths and the congestion map at
                   mouths, inside their soft blockages.             wire (596 ps of 870)                           global route, in the same record
                   Dropping the blockage puts about 1,000 input
                   pins at the exit of the most congested nets
DV-05   serious    The valid and LRU leaf gate did not open for an  The gate opens for every event that writes a   The ``merge_after_allocate`` test in the
                   allocation's victim clear. The victim way stays  valid or LRU bit, the victim clear and tag     directed run (an allocation, then an edge to
                   valid while the forwarded tag word already holds write included, and stays open in reset        the same destination in the next cycle, which
                                                                                                                   must merge)
                   the new tag, so the next edge to that
                   destination hits the evicted row and is scored
                   wrongly with no flag
======= ========== ================================================ ============================================== ==============================================

The pipeline model's derivative run has been made and passes, and its
variant fails as it must ("Protocol Models", section 7). The derivative's
testbench holds its nine tests inside four of the twelve released runs
(directed, errors, layers and compute_reset), and every run passes on the
derivative's RTL. Each of the tests for DV-01, DV-02 and DV-05 was seen to
fail on a copy of the RTL with the fault that it covers. The trial routes
and placed timing of DV-03 and DV-04 are in "Release 3.0: floorplan and
trial routes".

The review also worked through the following and found them sound: the macro
sizes, pins and timing, 11,582 um2 of macros and the core of about 208 x
149 um with its band of about 63 um south of the banks, the 567 north-edge
pins on M5, the budgets of the changed paths, the macro powers (27.5 against
14.5 mW), the mapping of lane words to bank words, forwarding across both tag
macros on the full set, one bubble for each allocation, the retry of an even
read lost to a fill, failed fills, the flush, and the reset and scan
behaviour of the new gates.

9 Review of the compact outline
===============================

The findings on the plan of release 4.0 (release 3.0 on a die of at most
26,900 um2, "Design Specification of the compact derivative") are listed
below, with the fix taken into that specification and the test or run that
covers each.

======= ========== ================================================ ============================================== ==============================================
ID      Severity   Failing case                                     Fix                                            Covered by
======= ========== ================================================ ============================================== ==============================================
CP-01   serious    The specification sizes the outline at 54%       The release states its start as a departure    The floorplan check's cases
                   starting utilization, which with release 3.0's   from 54%, fixes it at 66.2% from the recorded  ``compact_floorplan_start_high`` (start about
                   cells and macros gives 3.0's own core, so no     outline (498 rows by 3,486 sites, 26,013 um2)  69%) and ``compact_floorplan_die_over``
                   smaller die can keep it. The plan let the check  and holds both checks to that figure within    (26,914 um2), each seen to fail, in
                   take its target from the outline it judges,      1.5 points. The core is sized in whole rows    ``make compact-check-floorplan-faults``
                   which passes any outline, and its sample die     and sites within the goal
                   was 26,905 um2, over the goal
CP-02   moderate   The flow caps final utilization at 70%. With     The trials at about 26,000 um2 count the final The trial table and full passes in "Release
                   3.0's final 17,726 um2 of cells and macros, a    estimate (floorplan cells plus 900 um2). The   4.0: trial outlines of the compact
                   core under about 25,320 um2 cannot hold the      498-row outline estimated 69.7% and ended at   derivative", and the placed and final caps of
                   final layout, so a trial chosen at global route  69.6% in its full pass                         the floorplan and utilization checks
                   could fail only on the final layout
CP-03   moderate   The banks span 187 um with 20 um channels, so    The strip is blocked. The source row pins may  The trial global routes' overflow and the
                   the north-east strip (1.2 to 4.3 um) is under    spread 64 um from the north-east corner and    placed and routed timing of ``src_*``, in the
                   the 14 um row minimum and the source-row skid    the placer puts them over the channel between  same record
                   buffer has no site there. Narrower channels of   banks 2 and 3. The skid buffer stands at the
                   16 to 19 um still leave the strip under 14 um    top of the band under bank 3
CP-04   moderate   The compact CI lane left out the equivalence     The lane runs the placed-netlist equivalence,  The CI log of ``make compact-ci``, and the
                   proof of the placed netlist, although scan is    the floorplan check's fault cases and the      routed-netlist proof of ``make
                   stitched in the new placement's order and        source comparison with its fault case          compact-equiv-routed`` in the compact sign-off
                   repair buffers follow the new wires, so a wrong                                                 lane
                   stitch or tie would land unproven
======= ========== ================================================ ============================================== ==============================================

The review also found these sound: release 3.0's sources read byte for byte
(``make compact-sources``, with a changed-file case seen to fail), the macros
and their estimated powers, and the clock tree, whose register skew bound is
derived again from the miss path on the compact floorplan.

10 Review of the power recovery
===============================

The findings on the plan of release 4.1 (release 4.0 with its full-load
standard-cell power cut by 10%, "sddmm_engine release 4.1: Design
Specification of the power recovery") are listed below, with the fix taken
into that specification and the test or run that covers each.

======= ========== ================================================ ============================================== ==============================================
ID      Severity   Failing case                                     Fix                                            Covered by
======= ========== ================================================ ============================================== ==============================================
PR-01   serious    A goal on sign-off's ``power_mw`` at 4.0's       The configuration sets the power window to the Sign-off's goals check of release 4.1
                   figure less 10% of its cell part reads the mean  full-load window that the workload run prints  (``cell_power_mw``, 13.140 against
                   over the whole workload run with the SRAMs'      and puts the goal on ``power_mw -              12.992 mW, listed in ``signoff/pending``)
                   estimates, so a release that meets the window's  macro_power_mw`` at 90% of 4.0's same figure   and the specification, section 5
                   figure can fail it, or pass with less saving     in that window (14.436 mW, so 12.992 mW)
PR-02   serious    4.0 sizes every leaf towards the clock's mean up The leaf rule becomes the smallest size that   The clock check on 4.1's final layout (62 ps
                   to BUFx24 at the clock step and again in the     keeps every register and SRAM clock pin        at SS, 64 ps bound) and the power check on
                   ECO step, so a saving judged at global route is  within a span of 24.5 ps, at both steps, and   it, in "Release 4.1: full-load power
                   undone after the ECO step, and without that      clock measures are judged only on the routed,  recovery"
                   sizing the skew fails                            extracted layout after the ECO step
PR-03   moderate   Placement settings could change while CI adds    Release 4.1 takes 4.0's placement whole, and   ``make compact-power-settings`` with the
                   4.1's placement only if time allows, so a placed CI checks that no setting read through global  case ``power_settings_place_density`` in the
                   netlist could land without its proof, floorplan  placement differs from 4.0's                   CI log of ``make compact-ci``
                   check and early sign-off
PR-04   moderate   A bar of 13.05 mW passes a 9.98% saving, and SS  The bar is 90% of 4.0's figure from the same   The power check's cases
                   and FF were only reported, so no corner could    check (13.093 mW), and SS and FF fail above    ``power_reference_tt``, ``_ss`` and ``_ff``,
                   fail its bar                                     4.0's own figures                              each seen to fail, in ``make
                                                                                                                   compact-power-check-faults``
PR-05   serious    The skew bound and the spares' reach rest on     The recovery leaves the control strip's paths  ``make compact-power-ideal`` on 4.1's final
                   the miss path's and the control strip's slack    alone and holds their logic through the flow's layout (77.2 ps on the strip, 81.2 ps on the
                   with ideal clocks. Downsizing to a small margin  repairs, so both keep 64 ps with ideal clocks  miss path), with the case
                   could take the miss path to about 40 ps while                                                   ``power_ideal_miss_low`` seen to fail, and
                   the clock check still passes                                                                    the spares' reach check
======= ========== ================================================ ============================================== ==============================================

The review also found these sound: release 4.0's sources and placement
taken whole, the LEF held equal to 4.0's (``make compact-power-lef``, with a
moved pin seen to fail), and the power breakdown's classes adding up to the
power check's figure.

11 Faults found at the ports
============================

Three faults of the RTL and one gap in the shift constraints were found at
the ports after release 4.1 had been declared. Each shows in every release,
so every release was built again from its sources with the repairs, which
the build applies last to each release's copy of the frozen RTL. Release 2.2
has a layout of its own since then, because its metal-only changes named
nets of release 2.1's synthesis. The findings are listed below.

======= ========== ================================================ ============================================== ==============================================
ID      Severity   Failing case                                     Fix                                            Covered by
======= ========== ================================================ ============================================== ==============================================
RP-01   serious    A write acknowledged after ``rst_n`` fell, and   When ``compute_ready`` falls, an access that   ``reset_write`` of the repairs' bench on every
                   closed before the ``reg_clk`` side saw the       closed at one of the last three ``reg_clk``    release's copy, seen to fail on each copy
                   compute reset, is lost: the reset clears it and  edges is armed again as an orphan and          without the repair; ``reg_bridge_tb``
                   the bridge does not perform it again             performed after the reset. The Interface
                                                                    Specification, section 8.2, gives the edge
                                                                    before the reset as one at which a closed
                                                                    access may be repeated
RP-02   serious    A FLUSH write performed in the cycle in which a  The flag that keeps a flush from firing twice  ``flush_rewrite`` of the repairs' bench, seen
                   flush ends keeps CTRL.FLUSH at 1 while the       lasts one cycle, so the write starts one more  to fail without the repair
                   finished flag holds itself, so no flush fires    flush, which ends once the engine has drained
                   again and the engine takes no edge until a
                   compute reset
RP-03   moderate   A run of one edge after a longer run costs 10    A row register is released in the cycle in     ``run_of_one`` of the repairs' bench (25
                   cycles on hits, not 9, because the row register  which the last word of its last edge is        cycles for a pair of runs of two and one
                   of the run after next is released one cycle      issued, which its source half still reads in   edges, 26 without the repair), and every
                   after that edge's last word                      time                                           score of every bench run
RP-04   moderate   Neither sign-off mode times ``scan_en``: the     Shift mode leaves ``scan_en`` free and gives   Sign-off's slack check in shift mode at SS and
                   functional mode holds it at 0 and the shift      it an arrival at each clock, so its paths to   FF on every layout; the own check ``make
                   mode at 1, so its paths to the scan flops and    every SE pin get setup and hold against their  check-enables`` on every layout and in CI,
                   clock gates are judged only by the layout        own clock                                      with the cases ``shift_scan_en_held`` and
                   flow's own view                                                                                 ``shift_scan_en_crossing`` seen to fail
======= ========== ================================================ ============================================== ==============================================
