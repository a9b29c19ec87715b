.. ============================================================================
.. eco_busy_cycles.rst        BUSY_CYCLES ECO on the released layout
.. ============================================================================

=========================================
BUSY_CYCLES ECO of release 1.1
=========================================

1 Change
========

Release 1.1 adds the BUSY_CYCLES counter at index 0x0E, which counts the
``clk`` cycles in which STATUS.BUSY is 1. It is a seventh counter of the
register block, with its own clock gate enabled by BUSY or a clearing write,
and a seventh input of the read multiplexer. ``eco/busy_cycles.patch`` holds
the RTL change (``rtl/csr.sv``), the bench, the register unit bench and the
interface specification. ``make eco-source`` applies it to a copy of the
sources in ``build/eco/src``, and ``build/eco/design.json`` describes the
copy. The files of release 1.0 are not edited, and ``make`` still rebuilds
the 1.0 database unchanged.

The ECO runs on the routed 1.0 database of commit 9ba1ce3 as a chain of
scripted steps (``make eco-layout eco-final eco-views``, about two minutes
from synthesis to the final database on 8 threads).

=============== ============================ =================================
Step            Script                       Result
=============== ============================ =================================
synthesis       ``tools/synth.tcl``          27,520 cells (1.0: 27,048)
chains          ``eco/chains.tcl``           9 chains, 7,221 flops, as released
netlist         ``eco/netlist.tcl``          scan swap, released chain order
patch           ``eco/patch.tcl``            286 cells in, 55 out, legalized
detailed route  ``flow/route.tcl``           0 violations
repair          ``eco/repair.tcl``           2 cells, 31 nets rerouted
final           ``flow/final.tcl``           fill, netlist, SPEF, SDC
=============== ============================ =================================

2 How the cones are found
=========================

The patched RTL is synthesized with the released script and settings, and
its flops are swapped for scan flops as in the 1.0 floorplan. The chains of
the 1.0 layout are traced from each ``scan_in`` through the hold buffers and
inverter pairs on the shift paths, and the patched netlist is stitched in the
same order. The cones then come from the layout tool's netlist update
(``tools/eco_update.tcl``). Registers, macros and ports pair by name, and for
each of their 30,296 inputs the update compares the signal of the patched
netlist with the one the layout gives it, with a solver that proved 3,259
nets equal. 143 inputs take another signal, among them the 32 inputs of the
read data hold register and the scan input of the flop after the new ones.
For those it brings 168 gates of the patched netlist and mends 11 signals
with small gates, using every net that was proved equal. That gives 286 new
cells. 55 gates of the old read path drive nothing any more and are removed.
The tool's lines are kept in ``tools/eco_update.log``.

Synthesis adds 472 cells in all, because it maps the whole design again.
The update takes only the 286 that the changed cones need, and keeps every
other released cell.

3 Placement, clock and scan
===========================

The fillers are removed and every released cell is fixed (FIRM) while the
new cells are legalized, so that no released cell moves. Four new cells
moved over more than 12 rows, the farthest 4.4 um. The new flops stand
beside those of FILL_ERRORS, the released counter nearest them.

=========================== ===================== =====================
Cells                       x (um)                y (um)
=========================== ===================== =====================
BUSY_CYCLES flops (32)      22.2 to 42.1          6.2 to 13.2
FILL_ERRORS flops (32)      18.3 to 30.0          5.9 to 11.1
BUSY_CYCLES clock gate      35.9                  13.5
its clock buffer            29.3                  8.6
=========================== ===================== =====================

The new clock gate hangs on ``clknet_leaf_7_clk``, the leaf of the released
EDGES counter gate, and drives its flops through a BUFx16f like every
released counter gate (``clkbuf_eco_eco_net7852``). Without that buffer, in
the first trial, the gate drove the 32 flops itself with a 341 ps clock slew,
and setup missed by 81 ps. The new flops join scan chain 0 after its last
counter flop (position 879), so the chains hold 925, 893 (six chains), 894
and 76 flops. The netlist update had hung their scan enables on arbitrary
nets of the ``scan_en`` tree, which failed hold by 11 ps in the first trial.
Each now takes the enable net of the nearest released scan flop.

4 Route and repair
==================

The 514 nets whose pins changed lost their wires and were routed again
incrementally. After detailed route the flow's own timing read::

    route timing: setup ss wns -50.2 tns -118.6, hold ff wns 7.1 tns 0.0

The misses were all on the new counter's increment, 20 OR gates from
``u_csr.counter[194]`` to ``u_csr.counter[223]``, as synthesis mapped it
before any repair. The repair step fixes every released cell and nets that
reach no new cell (dont_touch), so that only the new cells are sized and only
their nets take buffers. It changed the flavour of 8 new cells and added one
slew and one hold buffer::

    eco repair: 2 cells added
    eco nets rerouted: 31
    eco timing: setup ss wns 33.3 tns 0.0, hold ff wns 7.1 tns 0.0

In the first trial the released nets were not held, and hold repair added
642 buffers, 515 of them on released shift paths that met hold by less than
its 5 ps margin. Holding the released nets left those paths as released.
Cells that repair adds take the prefix ``eco_``, so that every added cell
apart from the counter's flops and gate carries ``eco`` in its name.

5 Frozen figures
================

The bounds were set from the size of the change before the layout ECO ran:
no more cells than synthesis adds (472), at most two cells of each of the 32
read data bits removed, no released cell sized or moved, and three nets for
each added cell. Sign-off's frozen check, started from the 1.0 final DEF,
gives the figures below (full sign-off of the ECO layout, working build of
commit 1dfed3d).

=============== ======= =====
Figure          Value   Bound
=============== ======= =====
cells_added     289     472
cells_removed   55      64
cells_resized   0       0
cells_moved     0       0
nets_rerouted   572     1,416
=============== ======= =====

Ports, pins, pin order, outline, placement and clock tree pass. The
``except`` list allows 55 placement changes (the removed gates) and 34 clock
tree changes (the 32 flops, the gate and its buffer).

6 Timing and checks before and after
=====================================

Sign-off figures of the 1.0 layout (full sign-off, layout of 9ba1ce3) and of
the ECO layout (full sign-off, layout of 1dfed3d) are listed below.

================================= ============ ============
Figure                            1.0          1.1 ECO
================================= ============ ============
setup, func, SS                   +48.7 ps     +45.5 ps
setup, shift, SS                  +188.5 ps    +195.0 ps
hold, func and shift, FF          +6.9 ps      +6.9 ps
IR drop VDD / VSS                 2.16 / 2.08% 2.16 / 2.08%
power, workload, TT               33.16 mW     33.18 mW
clock pins                        7,239        7,271
synthesized cells                 27,048       27,520
placed standard cells             33,508       33,742
SLVT share                        4.1%         4.1%
================================= ============ ============

The worst setup path of 1.1 runs from ``score_ready`` into the score
output's slot index, a released path, 3 ps slower than in 1.0 after its
neighbours were rerouted. The new counter's paths are not among the worst.

7 Not checked and weaknesses
============================

- The clk cycle in which a register access takes effect can't be seen at
  the ports, so the top-level bench checks a clearing write made in traffic
  against a window of counts. A register block in which the event wins over
  a clear of the same cycle failed only the workload run, and one that
  counts BUSY a cycle late failed 11 of the 12 runs. The patched register
  unit bench (``tests/unit/interface/csr_tb.sv``, ``make eco-unit``) checks
  the clearing cycle exactly.
- Wrap at 2^32 is not simulated. It takes about 4.3 x 10^9 busy cycles.
- A shift of every busy interval by one cycle changes no count, so the
  bench can't see it.
- The mutant draw of the ECO is that of 1.0 (section 2 of Mutant survivors of
  the frozen RTL), with the same five survivors in modules that the patch
  leaves as released.
