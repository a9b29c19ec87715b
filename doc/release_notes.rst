.. ============================================================================
.. release_notes.rst        releases of the edge score engine
.. ============================================================================

=============================
sddmm_engine: Release Notes
=============================

Eight releases of the sddmm_engine hard macro build from this checkout, each
with its own sign-off configuration and layout picture, as listed below.

======= ================================================== ================================================= =======================================
Release Content                                            Sign-off configuration                            Picture
======= ================================================== ================================================= =======================================
1.0     the specification's design                         ``signoff/sddmm_engine.toml``                     ``doc/layout.png``
1.1     release 1.0 with the BUSY_CYCLES counter, a layout ``signoff/sddmm_engine_eco.toml``                 ``doc/layout_eco.png``
        of its own on 1.0's outline and pins (``eco/``)
2.0     a faster grade of 1.1 at 1.2 GHz (833 ps) on the   ``signoff/sddmm_engine_1200.toml``                ``doc/layout_1200.png``
        same die and pins, with its own RTL rewrites,
        synthesis and layout (``grade/``)
2.1     a base-layer revision of 2.0 with 87 spare cell    ``signoff/sddmm_engine_1200_spare.toml``          ``doc/layout_1200_spare.png``
        clusters for metal-only fixes and a leakage
        recovery stage (``grade/spare.mk``)
2.2     release 2.1 with a sticky STATUS[3] FILL_ERROR     ``signoff/sddmm_engine_1200_metal.toml``          ``doc/layout_1200_metal.png``
        flag and every spare flop clocked in both modes, a
        layout of its own (``metal/``)
3.0     a derivative with a 256-line cache on a die of its ``signoff/sddmm_engine_256_lines.toml``           ``doc/layout_256_lines.png``
        own, at 943 ps (``lines/``)
4.0     release 3.0 on a compact die of 26,013 um2, 18%    ``signoff/sddmm_engine_256_compact.toml``         ``doc/layout_256_compact.png``
        smaller, own pins and grid (``compact/``)
4.1     release 4.0 with less full-load cell power, a      ``signoff/sddmm_engine_256_compact_power.toml``   ``doc/layout_256_compact_power.png``
        drop-in on 4.0's placement (``compact/power.mk``)
======= ================================================== ================================================= =======================================

Every release builds from a copy of its sources with its own patches and
then the repairs (``repairs/rtl.patch``), applied last (section 1). None is
signed off at present. In the clean ``make signoff`` of commit 57d5df9, the
source of every verdict in these notes, every release ends in SIGNOFF OPEN,
at least on the 'tool:' row of sign-off's crossing check in shift mode,
where ``scan_en`` is timed against each clock (section 1.3). Releases 1.0 to
2.2 also leave the mutant check open, 2.0 to 2.2 the register skew target of
the clock check, and 2.1 the constrained check on the chain inputs behind
its spare flops. Release 4.1 also leaves its full-load power goal open. Each
release's open items are listed in its own section, and section 1.5 gives
the figures of all eight. The pictures are drawn from the layouts of that
run.

1 Repairs of every release
==========================

Three faults of the frozen RTL and one gap in the shift constraints show in
every release (Design Review Findings, section 11). The frozen RTL under
``rtl/`` stays as it is, locked. Every release builds from a copy of its
sources with the repairs applied last, and every layout in these notes is
built that way.

1.1 Faults and repairs
----------------------

The faults and their repairs are listed below. RP-01 to RP-03 change the
RTL (``reg_bridge.sv`` and ``edge_input.sv`` in ``repairs/rtl.patch``), and
RP-04 changes the shift constraints.

====== ===================================== =====================================
ID     Fault                                 Repair
====== ===================================== =====================================
RP-01  A register write acknowledged after   When ``compute_ready`` falls, an
       ``rst_n`` fell, and closed before the access closed at one of the last
       ``reg_clk`` side sees the compute     three ``reg_clk`` edges is armed
       reset, is lost, because the reset     again and performed after the reset.
       clears it before the ``clk`` side     The Interface Specification, section
       performs it                           8.2, gives the window. The flops
                                             ``u_reg_bridge.closed_recent[2:0]``
                                             bring chain 8 to 79 flops
RP-02  A FLUSH write in the cycle in which a The finished flag lasts one cycle, so
       flush ends keeps CTRL.FLUSH at 1      the write starts one more flush, as
       while the finished flag holds         the Interface Specification, section
       itself, so no flush fires and the     7.2, allows
       engine takes no edge until a compute
       reset
RP-03  A run of one edge after a longer run  A row register is released in the
       costs 10 cycles on hits, because the  cycle in which its last edge's last
       row register of the run after next is word issues. Such a run costs 9
       released a cycle late                 cycles, and runs of one alone take 8
                                             and 9 in turn (Interface
                                             Specification, section 7.1)
RP-04  Neither sign-off mode times           Shift mode gives ``scan_en`` an
       ``scan_en``, since the functional     arrival at each clock (section 1.3)
       mode holds it at 0 and the shift mode
       held it at 1
====== ===================================== =====================================

1.2 Builds
----------

Each release's copy takes the patches listed below in order, and the repairs
after them. Release 1.0 builds from its repaired copy in ``build/base``
(``make base-source``), not from ``rtl/`` directly.

========= ==================================================================
Release   Patches before the repairs
========= ==================================================================
1.0       none
1.1       ``eco/busy_cycles.patch``
2.0, 2.1  ``eco/busy_cycles.patch``, ``grade/rewrites.patch``
2.2       those of 2.1, then ``eco/fill_error.patch``
3.0       those of 2.2, then ``lines/derivative.patch``
4.0, 4.1  none, since they read release 3.0's repaired copy byte for byte
          (``make compact-sources``)
========= ==================================================================

Releases 1.1 and 2.2 are layouts of their own. Release 1.1 takes release
1.0's flow and settings on the BUSY_CYCLES sources, and release 2.2 takes
release 2.1's flow and settings on the FILL_ERROR sources, each on the 1.0
outline and pins. Both were ECOs on a routed layout before, and both ECOs
named objects of the synthesis that they started from. The scripts in
``eco/`` matched cells by name, and the repaired synthesis gives two
unrelated cells the names of release 1.0's (``_30276_`` and ``_30277_``).
The scripts in ``metal/`` named nets of release 2.1's synthesis (``net379``,
``_07879_`` and others), which the repaired synthesis renames. The ECO
scripts (``eco/chains.tcl``, ``netlist.tcl``, ``patch.tcl`` and
``repair.tcl``, and ``metal/patch.tcl``, ``route.tcl``, ``final.tcl``,
``settings.tcl``, ``splice_def.py`` and ``reference.py``) stay in the tree
outside the build and CI. They run at commit 9e5f71f (``make signoff-eco``,
``make signoff-metal``), and their records are "BUSY_CYCLES ECO of release
1.1" and "Release 2.2: metal-only ECO on release 2.1".

1.3 Timing of scan_en in shift mode
-----------------------------------

Shift mode no longer holds ``scan_en`` by case analysis. It has an input
delay against each clock of 40% of the 10 ns shift period (minimum 0), so
every SE pin takes it against its own clock. Two false paths, named by pin,
cut its arrival at one clock into the other clock's SE pins
(``constraints/shift.sdc``). Sign-off times ``scan_en`` to every SE pin in
shift mode at SS and FF (7,342 pins on release 1.0 in the clean run of
commit 57d5df9), and the shift timing views (the ``_shift.sdc`` files and
the compact shift models) carry it.

Sign-off's crossing check takes the cut paths for crossings and asks for a
``set_max_delay`` bound on them, which cannot hold, because the port budget
puts ``scan_en`` at 4 ns of the shift period and the limits cap a bound at
943 ps. The check therefore stays open on a 'tool:' row, which marks a fault
of the sign-off command (``constrained:crossings/shift`` in
``signoff/pending``), on every release and on its early runs. The own check
``enables`` (``make check-enables``) stands in. On every release's final
layout it requires every SE pin to be timed from ``scan_en`` against its own
clock, for setup and for hold, with no path from the other clock's arrival.
Its fault cases ``shift_scan_en_held`` and ``shift_scan_en_crossing`` must
fail.

1.4 Tests
---------

The repairs' bench runs one test for each fault and one for a survivor of
the repaired RTL's mutant check (Verification, section 11). ``make
unit-repairs`` runs it on the copy of every release with the repairs, where
every test must pass. ``make unit-repairs-faults`` runs the three tests of
the faults on the same copies without the repairs, where each must fail with
its fault's message, and ``make unit-repairs-survivors`` requires
``counter_clear`` to fail on the bridge survivor. ``make ci`` runs the parts
listed below.

============ =================================================================
Release      Parts in ``make ci``
============ =================================================================
1.0          the reference model's tests, ``signoff run --only
             lock,design,bench,mutants,coverage``, the flow through global
             placement with the equivalence of the placed netlist, ``make
             check-enables`` and the floorplan check with their fault cases,
             and ``signoff run --early`` on the placed layout
1.1          the patched register unit bench, the lock, design and bench
             parts of its sign-off, and its flow through placement with the
             equivalence, the floorplan check and the early sign-off
2.0          the proofs of the rewrites and the lockstep benches with their
             fault cases, and the same parts as 1.1 but the unit bench
2.1          the flow through placement with the equivalence, the floorplan
             check, the early sign-off and the spare check with its fault
             cases (its function is 2.0's)
2.2          the parts of 1.1, and the spare check with its fault cases
3.0          the parts of 1.1 but the unit bench, with the floorplan check's
             fault cases
4.0          the check that its sources equal 3.0's, with its fault cases,
             and the flow parts of 3.0
4.1          the check of its settings with its fault cases, and its
             placement, which must equal 4.0's
every copy   ``make unit-repairs``, ``make unit-repairs-faults`` and ``make
             unit-repairs-survivors``
============ =================================================================

``make signoff`` builds every release from a clean checkout to GDS and the
hand-off views, and runs each sign-off and each set of own checks with their
fault cases. It runs three lanes side by side (1.0 and 2.2; 2.0, the
grade's survivor proofs, 2.1, 2.1's views against 2.0's and 1.1; 3.0, 4.0
and 4.1) and compares 2.2's views with 2.1's last.

1.5 Results
-----------

The figures of every release are listed below, from the clean ``make
signoff`` of commit 57d5df9. The verdict column is that run's sign-off
verdict with its count of passed checks. Setup, hold and placed cells are
its sign-off figures, and register skew, power, ratios and utilization its
own checks ``clocks``, ``power`` and ``utilization``.

======= ================= ================= ======= ============== ============== ============== ======== ======= =============
Release Sign-off verdict  Setup SS          Hold FF Register       Full-load cell Idle / partial Mutants  Placed  Utilization
        and checks passed func / shift              skew SS        power TT                               cells   start / final
======= ================= ================= ======= ============== ============== ============== ======== ======= =============
1.0     OPEN, 26 passed   +64.8 / +254.2 ps +8.0 ps 55 ps          12.825 mW      9.7 / 34.4%    24 of 30 34,399  54.0 / 57.5%
1.1     OPEN, 27 passed   +44.9 / +308.5 ps +7.7 ps 59 ps          12.660 mW      8.5 / 33.4%    25 of 30 34,029  54.1 / 57.4%
2.0     OPEN, 27 passed   +54.2 / +169.9 ps +7.6 ps 59 ps, over 53 14.686 mW      9.1 / 34.4%    24 of 30 34,583  54.4 / 57.6%
2.1     OPEN, 27 passed   +17.9 / +193.6 ps +6.7 ps 57 ps, over 53 14.927 mW      8.9 / 34.6%    24 of 30 36,339  55.3 / 58.8%
2.2     OPEN, 27 passed   +18.5 / +219.3 ps +7.8 ps 59 ps, over 53 16.615 mW      7.8 / 32.3%    25 of 30 38,450  55.4 / 59.9%
3.0     OPEN, 27 passed   +67.4 / +265.2 ps +7.0 ps 62 ps          14.692 mW      5.2 / 30.3%    26 of 30 39,895  54.5 / 57.4%
4.0     OPEN, 27 passed   +56.2 / +258.4 ps +8.4 ps 57 ps          14.548 mW      6.0 / 30.6%    26 of 30 39,260  66.1 / 69.6%
4.1     OPEN, 26 passed   +18.5 / +259.7 ps +7.2 ps 62 ps          13.257 mW      5.1 / 30.1%    26 of 30 39,300  66.1 / 69.3%
======= ================= ================= ======= ============== ============== ============== ======== ======= =============

Release 4.1's full-load cell power is 8.9% below 4.0's where 10% was set
(bar 13.093 mW), and its sign-off goal reads 13.140 against 12.992 mW, both
listed; SS (10.840 mW) and FF (17.203 mW) pass their bars. The limits are a slack of at least 0 ps, 26 of 30
mutants caught, a register skew of at most 90 ps on 1.x, 53 ps on 2.x and
64 ps on 3.0 to 4.1, and at most 12% idle and 40% partial of the full-load
cell power at TT. Every other own check passes on every release, and the
clean run exited 2 only on release 4.1's LEF fault case, which still named
the old place of a pin and was detected once it named the new one. The SRAM
timing and power figures are estimates, because the macros' views are
typical only.

2 Release 2.2
=============

Release 2.2 is release 2.1 with the sticky flag STATUS[3] FILL_ERROR, so
that software can notice a failed fill by polling STATUS, and with every
spare flop clocked in both modes. It is a layout of its own (section 1.2).
make builds it in ``build/metal`` from 2.1's copy with
``eco/fill_error.patch`` and the repairs, with release 2.1's flow and the
settings of ``flow/grade_1200_spare.tcl`` followed by
``flow/grade_1200_metal.tcl``, on the 1.0 outline and pins. Its LEF
abstract equals 2.1's, so it replaces 2.1 on the chip as it stands, with a
mask set of its own. The routed netlist is proved equal to its RTL (own
check ``equiv``). The findings of its review are in Design Review Findings,
section 7.

2.1 FILL_ERROR
--------------

The new bit is listed below. The patched interface specification, section 6,
gives it with the other fields of STATUS.

========== ========== ===== ==================================================
Bit        Name       Reset Behaviour
========== ========== ===== ==================================================
STATUS[3]  FILL_ERROR 0     Set in the cycle in which FILL_ERRORS counts a
                            failed burst, cleared by a write to FILL_ERRORS.
                            A failed burst in the cycle of that write is lost
                            for both, so FILL_ERROR equals (FILL_ERRORS != 0)
                            at every read until the counter wraps
========== ========== ===== ==================================================

The flag is a flop of the register unit on the FILL_ERRORS counter's clock
gate, whose enable covers the failed burst, the clearing write and the
reset, so the flag changes when the counter does. A compute reset clears
the flag, and a register reset alone leaves it.

2.2 Spare flop clocking
-----------------------

Each of the 87 cluster gates takes its functional enable from its cluster's
TIEHI, where 2.1 ties it low. Every spare flop is therefore clocked in
``func`` and ``shift``, so the 74 chain inputs behind them are timed in both
modes and a later fix that uses a spare flop in the miss or lane domain finds
a clock in place. The spare clock gates of the 48 control-strip clusters
keep their enables on TIELO and stay free. The cost is clock power at full
and partial load (section 1.5). At idle the branches are closed.

2.3 Views
---------

The LEF abstract equals 2.1's. The Liberty models gain the setup and hold
arcs of ``scan_in[2]``, whose chain starts at a spare flop, now clocked.
``make metal-compare`` lists every Liberty arc that moved against 2.1's at
SS and FF.

2.4 Open
--------

The items below stay open in the clean run of commit 57d5df9, each on its
row in ``signoff/pending``.

=============================== ==============================================
Item                            Figure and cause
=============================== ==============================================
Mutants, full draw              25 of 30 caught, 26 needed. The 2.2 testbench
                                copy adds a ``score_data`` hold check, which
                                catches survivor 8 of the grade. Survivors
                                10, 14, 16, 18 and 21 are the grade's
                                (section 4.3)
Register skew                   59 ps at SS against the derived 53 ps,
                                between a fill data register and bank 0's
                                clock pin
Crossing check in shift         the 'tool:' row of section 1.3, for which
                                the own check ``enables`` stands in
=============================== ==============================================

3 Release 2.1
=============

Release 2.1 is a base-layer revision of release 2.0, with spare cells for
metal-only fixes and a recovery of leakage. It keeps 2.0's RTL, function and
constraints at 833 ps, and its die, pins, pin order and LEF abstract, so it
replaces 2.0 and 1.1 on the chip as they stand. make builds it from
synthesis to GDS and views in ``build/spare`` with the settings of
``flow/grade_1200_spare.tcl``. Its record is "Release 2.1: spare cells and
leakage recovery" and its plan the design specification, section 9. The
picture ``doc/layout_1200_spare.png`` shows its cells by unit with the spare
clusters ringed.

3.1 Spare cells
---------------

The layout holds 87 spare clusters, 1,227 cells in all (185 um2), placed
with the floorplan and fixed, so that every placed cell has a cluster within
12.5 um and every cell of the control strip (the strip under the banks and
the channel between banks 0 and 1) one within 8.8 um. Each cluster holds
two INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2 and BUFx2 cells and
two SDFHx1 flops, all RVT, with their own ICGx1 clock gate and a TIELO and
a TIEHI cell. Each of the 48 clusters in the control strip also holds a
spare ICGx1 and a BUFx16f clock buffer. Logic inputs are tied, logic
outputs are unconnected, and the flops take D low.

The spare flops and gates hang on the miss branch (control strip) or the
lanes' branch (elsewhere) behind their own gate, whose enable is tied low
and whose test enable is ``scan_en``. They get no edge in ``func`` and shift
with the chains in ``shift``, about 22 in each ``clk`` chain.

A metal-only fix is meant to use them as follows. The nets to a spare's
inputs are cut from its tie net and routed to the new drivers, and its
output is routed to the loads, so that only metal and via layers change. A
spare flop is used by tying its D to the new logic and moving its clock
from the cluster gate's output to a functional gated clock (or by using the
spare ICG and BUFx16f of the cluster). Its place in the scan chain must then
be kept or bridged by a metal change, and the chain length in the test
program updated. The spare cells are held against sizing, buffering and
removal by the flow, and the spare check lists their names, masters and
places.

3.2 Leakage recovery
--------------------

After the flow's ECO step a scripted stage swaps cells to a higher threshold
of the same footprint, judged by incremental timing with the extracted
parasitics at SS as sign-off times ``func``, every path through a swap
keeping 15 ps of setup. It swaps only cells whose every path starts and ends
in the lanes, the adder tree, the source buffer or the bank reads, and takes
the scan enable tree to RVT whole, since it switches only at the shift
clock. The control units, the clock tree, the clock gates and the spares
keep the flavours that the flow gives them. Shift timing is checked after
the stage. In the clean run of commit 57d5df9 the stage makes 4,296 swaps,
535 of them in the scan enable tree, and the standard cells leak 0.200 mW at
SS full load against the limit of 0.35 mW (own checks ``recovery`` and
``leakage``).

3.3 Views
---------

The LEF abstract equals 2.0's line for line (``make spare-compare``). The
recovery spends lane and tree slack, which sets the minimum period, and
``scan_in[2]``, whose chain starts at a spare flop, has no arc in the
functional views. ``build/spare/views_compare.txt`` lists every Liberty
table that moved against 2.0's.

3.4 Open
--------

The items below stay open in the clean run of commit 57d5df9, each on its
row in ``signoff/pending``.

=============================== ==============================================
Item                            Figure and cause
=============================== ==============================================
Mutants, full draw              24 of 30 caught, 26 needed, with the grade's
                                survivors (section 4.3)
Constrained check               74 SI pins behind spare flops are timed in no
                                mode by sign-off. In ``func`` this is the
                                design's miss, since each spare gate's enable
                                is tied low, and 2.2 closes it by tying the
                                enables high. In ``shift`` the timer takes the
                                spare gate's output for a constant 0 although
                                its test enable is 1, so those rows are marked
                                as a fault of the sign-off command, and ``make
                                spare-check-shift`` times the paths with the
                                layout's timer instead
Register skew                   57 ps at SS against the derived 53 ps,
                                between a score slot register and an adder
                                tree register
Crossing check in shift         the 'tool:' row of section 1.3, for which
                                the own check ``enables`` stands in
=============================== ==============================================

4 Release 2.0
=============

Release 2.0 is a faster grade of release 1.1, with the same function,
BUSY_CYCLES included, closed at 1.2 GHz (833 ps) at SS, 0.63 V, 100 C, with
5% OCV and hold at FF. It keeps the die, the core, every signal pin and the
supply pins of release 1.0's layout, so it replaces 1.1 on the chip as it
stands. Its sources are the 1.1 patched copy with one patch of RTL rewrites
(``grade/rewrites.patch``) and the repairs, and make builds it from
synthesis to GDS and views in ``build/grade``. The grade's closure is
recorded in "Closure of the 833 ps grade (2.0)" and its plan in the design
specification, section 8. The picture ``doc/layout_1200.png`` shows its
placed cells by unit.

4.1 Changes
-----------

Seven units were rewritten at fixed latency, each proved equal to its 1.1
unit by sequential equivalence (``make grade-proofs``), as in "Dr. RTL:
Autonomous Agentic RTL Optimization through Tool-Grounded
Self-Improvement", sections 2 and 4. The changes are listed below.

================================= ============================================================
Unit                              Change
================================= ============================================================
tag_lookup                        only the macro word compared in the decision cycle, the hold
                                  and write compares registered a cycle ahead, every
                                  hit-dependent term built for both outcomes and selected last
score_output                      slot logic and output gate enable selected last by
                                  ``score_ready``, which stays unregistered
miss_ctrl                         AR load and address gate enable selected last by
                                  ``axi_arready``
fill_path, edge_input, src_buffer next states of the R, edge and source inputs built for both
                                  values of the port and selected last
csr                               event counters count while their gate is open, so that
                                  ``edge_valid`` stays out of the incrementer
================================= ============================================================

Synthesis at 833 ps reads all three threshold flavours and gives LVT and
SLVT cells to the cones that the paths name, so the library order is
unchanged. In the clean run of commit 57d5df9 the final layout holds 3,740
SLVT cells of 34,583 (10.8%, release 1.1 4.6%, own check ``vt``). The
constraints are those of 1.x with the compute period of 833 ps in both
modes, so the reset and crossing bounds in ``shift`` are 833 ps too.

4.2 Views
---------

The LEF abstract equals that of 1.0 and 1.1 line for line (``make
grade-compare``). Every other view is new, with Liberty models at 833 ps.
``make grade-compare`` lists every Liberty arc that moved against 1.1's at
SS and FF.

4.3 Open
--------

The items below stay open in the clean run of commit 57d5df9. The mutants,
the register skew and the crossing check stand in ``signoff/pending``.

=============================== ==============================================
Item                            Figure and cause
=============================== ==============================================
Mutants, full draw              24 of 30 caught, 26 needed. Survivors 14, 16,
                                18 and 21 change the lines of the 1.x
                                survivors in units that the grade keeps.
                                Survivor 10 keeps its 1.x line inside
                                ``fill_path``, which the grade rewrites, and
                                changes only the bank 1 request. Survivor 8
                                changes ``score_data`` only while
                                ``score_valid`` is low. Both are run through
                                the sequential equivalence job (``make
                                grade-survivor-proofs``, "Closure of the
                                833 ps grade", section 6). The testbench is
                                locked for the grade, so no test can be
                                added
Register skew                   59 ps at SS against the derived 53 ps, between
                                the tag macro's clock pin and a miss entry
                                register. Setup and hold are met on every
                                path
Idle ratio at SS                12.2%, above the 12% judged at TT. Release
                                2.1 brings it to 10.6%
Crossing check in shift         the 'tool:' row of section 1.3, for which
                                the own check ``enables`` stands in
=============================== ==============================================

5 Release 1.1
=============

Release 1.1 adds the BUSY_CYCLES counter (index 0x0E, RO/C), which counts the
``clk`` cycles in which STATUS.BUSY is 1, so that software can spread edges
over the 32 engines by their busy time. It follows the rules of the other
counters and is clock-gated by its event. Release 1.0 reads 0 at that index.

The RTL, bench, register unit bench and interface specification changes are
one patch, ``eco/busy_cycles.patch``, which make applies to a copy of the
sources before the repairs. Release 1.1 is a layout of its own (section
1.2), built in ``build/eco`` with release 1.0's flow and settings and the
1.0 outline and pins (``flow/release_1_1.tcl``). Sign-off's frozen check
holds its ports, pins, pin order and outline to 1.0's. Its open items are
those of release 1.0 (section 6.1).

5.1 Views
---------

The LEF abstract of 1.1 equals that of 1.0 byte for byte, so the outline,
pins and obstructions are unchanged. The GDS, both netlists, the SPEF and
the Liberty models are new, and ``make eco-compare`` lists every Liberty arc
that moved against 1.0's at SS and FF.

6 Release 1.0
=============

Release 1.0 hands the sddmm_engine hard macro to chip integration. make
builds it from the repaired copy of its sources in ``build/base``. Its RTL
was frozen at commit 4fc7fe1, and the RTL of 1.x and the testbench are
locked, so the repairs apply over them (section 1).

The views are those of ``make views`` on the final layout: the GDS, the LEF
abstract, Liberty models at SS and FF, the netlist with and without physical
cells, SPEF for each corner and the SDC of both modes. "Integration Notes"
says what each holds and leaves out, and the power datasheet
"sddmm_engine: Power" gives the power at idle, partial and full load.

6.1 Open
--------

The block is not signed off. The items below stay open in the clean run of
commit 57d5df9 for releases 1.0 and 1.1, each on its row in
``signoff/pending``.

=============================== ==============================================
Item                            Figure and cause
=============================== ==============================================
Mutants, full draw              24 of 30 caught on 1.0 and 25 of 30 on 1.1,
                                26 needed. Survivors 8, 12, 16, 18 and 21 are
                                those of the frozen RTL in both releases. A
                                lockstep simulation of each against the
                                unchanged engine, under the bench's runs and
                                two extra sequences, found no difference at a
                                valid output. Sign-off's proofs and its
                                analysis of idle SRAM pins stop at fixed CPU
                                limits (20 s and 14 s) that ``patience`` does
                                not raise, and the analyses of 8 and 16,
                                which change only SRAM pins while the chip
                                enable is low, stop there unfinished, so the
                                rows are marked as a fault of the command
                                (Mutant survivors of the frozen RTL, sections
                                2 and 3). Survivor 17, on 1.0 alone,
                                is in the repaired register bridge. The
                                locked testbench misses it, and the register
                                bridge bench and the repairs' bench catch it
                                (Verification, section 11)
Crossing check in shift         the 'tool:' row of section 1.3, for which
                                the own check ``enables`` stands in
=============================== ==============================================

The SRAMs have no layout in the kit, so the GDS holds them as empty cells
that stand for their LEF.

7 Release 3.0
=============

Release 3.0 is the engine with a two-way cache of 256 lines (32 KB) on four
256x256 banks and two 64x28 tag macros, at the specification's 943 ps, on a
die of its own ("Design Specification of the 256-line derivative"). It is
built from release 2.2's patched source, one derivative patch
(``lines/derivative.patch``) and the repairs by ``lines/lines.mk``, with the
settings of ``flow/lines_256.tcl`` and the sign-off configuration
``signoff/sddmm_engine_256_lines.toml``. It is not a drop-in replacement for
the releases (Integration Notes, section 13).

7.1 RTL freeze
--------------

The derivative's RTL is frozen at commit 00a949c, the RTL part of
``lines/derivative.patch`` in that commit, and the repairs apply over it.
Its last change moved the tag macro select flop to ``clk`` after the first
pass's clock slew miss ("Release 3.0: first full pass", section 2). A later
RTL change needs a reason from a report, a review or a failing test.

7.2 Floorplan
-------------

The specification's limits hold the die to 31,000 to 32,300 um2, taken from
the first floorplan ("Release 3.0: floorplan and trial routes", section 1),
and the floorplan check judges it there (a case with a die of 32,392 um2
fails). The core has an aspect of 1.4, and the channels between the banks
are 20 um wide, chosen by trial global routes at 20 and 24 um in that
record.

7.3 Register skew
-----------------

The clock step balances gated branches and leaf buffers against the clock's
mean, and the ECO step sizes leaf buffers again from the extracted wires.
The tree builder alone clocked the valid and LRU leaf gate at its leaf level
as if its branch cost little, so its 384 registers arrived late and the
register skew missed the 64 ps bound ("Release 3.0: register skew of the
256-line derivative").

7.4 Views
---------

``make lines-views`` writes the GDS, LEF abstract, Liberty at SS and FF,
netlists, SPEF and SDC of each mode from the final layout, and ``make
lines-check-views`` checks them against the final DEF. The LEF's pins and
rectangles match the DEF, its obstructions cover the outline on M1 to M9,
both Liberty models have setup and hold arcs on all nine ``scan_in`` and
every other data input (the resets setup only, ``scan_en`` held at 0), and
the netlist's cells and nets equal the DEF's. Four fault cases fail the
check as expected.

7.5 Checks added
----------------

- A spare reach case takes out the seven clusters of the north row and
  fails the radius check (cells beyond 18.0 um of every cluster), with the
  numbering whole.
- ``make lines-survivors`` runs the four mutant survivors (13, 15, 17, 20)
  in lockstep with the unmutated derivative through all twelve bench runs,
  in ``make signoff``. In the clean run of commit 57d5df9 none changes a
  valid output. Their other differences are in ``score_data`` while
  ``rst_n`` is low, as between two unmutated engines. A caught control
  mutant shows 32 valid-output differences.

7.6 Open
--------

- SRAM timing, power and IR figures are estimates, because the macros'
  views are typical only.
- The four mutant survivors are not proved equivalent. The lockstep runs
  start from all ones only, and do not repeat 2.2's compute reset sweep and
  fill stress.
- The errors run's random part asks for one failed burst in 20 where the
  releases ask for ten failed bursts, a weaker floor in absolute terms,
  because the 256-line cache fetches about half as often (the derivative's
  testbench, errors test).
- The clock step's balancing was judged on the 256-line layout only, and its
  estimate of the miss branch's long wires is short, which the ECO step's
  sizing takes back.
- ``scan_en`` has no arc in the functional timing models, as in the
  releases.
- Sign-off's crossing check in shift stays open on its 'tool:' row (section
  1.3), for which the own check ``enables`` stands in.

8 Release 4.0
=============

Release 4.0 is release 3.0 on a die of 26,013 um2, about 18% below release
3.0's, for an accelerator that places 32 engines ("Design Specification of
the compact derivative"). Its function, RTL, testbench, macros and 943 ps
clock are release 3.0's, read byte for byte from release 3.0's patched copy
(``make compact-sources``). It is built by ``compact/compact.mk`` with the
settings of ``flow/compact_256.tcl`` and the sign-off configuration
``signoff/sddmm_engine_256_compact.toml``. Its floorplan is set for 66.2%
utilization instead of the specification's 54%, which is the purpose of the
release, and it has its own LEF and pins, so it is not a drop-in replacement
for release 3.0 (Integration Notes, section 14).

8.1 Outline
-----------

Seven trial outlines were taken to global route at 26,844 um2 (506 rows)
and 26,013 um2 (498 rows), and the best arrangement of each size through
detailed route ("Release 4.0: trial outlines of the compact derivative").
The released row of banks is kept, the source row pins spread 64 um from the
north-east corner, where the pin placer puts them over the channel between
banks 2 and 3, and the skid buffer stands at the top of the band under
bank 3. The 498-row outline is the smallest at 1.4:1 whose final
utilization stays under the flow's 70% cap. The starting utilization is set
at 66.2% from it, and the floorplan check holds the layout to that start,
the die goal of at most 26,900 um2, the 70% cap and the new pin spans (cases
of a die of 26,914 um2, a start of about 69% and a source pin over bank 1
fail it).

8.2 Power grid
--------------

With release 3.0's grid the drop at the tag macros was about 2.8% on both
outlines ("Release 4.0: power grid of the compact derivative"). The tag
macros get M5 straps of their own at 2.7 um and the M9 straps stand at
12 um, which brings the drop to 1.68% on VDD and 1.64% on VSS in the clean
run of commit 57d5df9.

8.3 Views
---------

``make compact-views`` writes the views of release 3.0's kind, and ``make
compact-shift-models`` adds Liberty models of the shift mode at SS and FF,
in which ``scan_en`` has setup and hold arcs. ``make compact-check-views``
checks them against the final DEF, with nine fault cases, five of them on
the shift models.

8.4 Open
--------

- SRAM timing, power and IR figures are estimates, because the macros'
  views are typical only.
- The final layout uses 69.6% of the core in the clean run of commit
  57d5df9, so a later fix may add at most about 100 um2 of cells under the
  flow's cap.
- The four mutant survivors are release 3.0's and are not proved
  equivalent.
- Sign-off's crossing check in shift stays open on its 'tool:' row (section
  1.3), for which the own check ``enables`` stands in.

9 Release 4.1
=============

Release 4.1 is release 4.0 with less standard-cell power at full load, for
an accelerator whose power budget follows its 32 engines at full load
("sddmm_engine release 4.1: Design Specification of the power recovery").
It takes 4.0's sources, synthesis, floorplan and placement whole and
changes the clock step and the ECO step alone, so its LEF equals 4.0's and
it drops into 4.0's place (Integration Notes, section 15). It is built by
``compact/power.mk`` with the settings of ``flow/compact_256.tcl`` followed
by ``flow/compact_256_power.tcl``, and signed off by
``signoff/sddmm_engine_256_compact_power.toml``. Its goal is at most
12.992 mW of standard-cell power in sign-off's full-load window, 90% of the
14.436 mW that the 4.1 configuration measures on release 4.0's final layout.

9.1 Breakdown and measures
--------------------------

The measures follow a breakdown of release 4.0's full-load power, in which
the clock network, the idle spare clusters' clocks among it, drew about half
("Release 4.1: breakdown of release 4.0's full-load power"). The tree
builder's buffers come off the spare clusters' own clock nets, every clock
buffer takes the smallest size that keeps the registers' clock spread within
4.0's, branches that feed only spares take the smallest buffer that keeps
the slew, and the datapath's cells take smaller or slower twins while their
paths keep 30 ps (clock step) and 15 ps (ECO step). The control strip's
logic is held through the flow's repairs, so the miss path and the strip
keep 64 ps with ideal clocks ("Release 4.1: full-load power recovery").

9.2 Open
--------

- The full-load power goal of 12.992 mW stands in ``signoff/pending`` with
  the project's power check.
- The saving left lies in the flops' clock pins and data activity, which
  only the RTL can reduce, and in the spare clusters' own cells, which only
  a change to the floorplan's spares can reduce.
- SRAM timing, power and IR figures are estimates, as in release 4.0.
- Sign-off's crossing check in shift stays open on its 'tool:' row (section
  1.3), for which the own check ``enables`` stands in.
