.. ============================================================================
.. outline_54.rst        outline sized from the floorplan's own cells
.. ============================================================================

=========================================
Outline at 54% of the floorplan's cells
=========================================

1 Cause
=======

The own utilization check (``make check-utilization``) read 57.3% at the
floorplan of commit 4fc7fe1 against the target of 54%::

    FAIL  floorplan 57.3% of 18720 um2 by 29919 cells and macros, taps 0.4% (target 54%, within 1.5 points)
          synthesized cells and macros 54.0%, before taps and scan flops

The floorplan sized the core from the synthesized netlist, and the scan flop
swap and the taps came after the outline was fixed. The swap adds about
530 um2 and the taps 0.45% of the core. The aspect was 1.38, because at 1.4
the smaller core left 32.9 um below the banks for the replay macro, which
needs 32 um with its halos (First layout of the full RTL to GDS, section 2).

2 Fix
=====

The scan swap now runs before the outline is sized, so the cell area counts
the scan flops. The taps' share is only known once the rows are cut around
the macros, so the floorplan lays out a trial core, places the macros,
inserts the taps and counts them, removes them, and sizes the final core
with that share. The aspect is back at 1.4, since the taller core leaves
35.1 um below the banks. The CI floorplan check now reads the start from the
floorplan DEF, with scan flops and taps, and holds the die to the
specification's goal of 20,000 to 21,000 um2, with a fault case for a die
drawn too tall.

The floorplan log gives both passes::

    trial core 166.158 x 118.530 um, 3068 taps (0.45%)
    final core 166.806 x 119.070 um, 3078 taps (0.45%)
    core 166.806 x 119.070 um, aspect 1.401, die 20483.7 um2, cells 4695.7 um2 with scan flops, taps 89.8 um2, macros 5939.8 um2, start 54.0%

3 Results
=========

The outline before and after is listed below. The figures after are those of
commit 8e89637 (``make floorplan``, ``make check-utilization``).

=================================  ==================  ==================
Figure                             Before (4fc7fe1)    After (8e89637)
=================================  ==================  ==================
Aspect                             1.38                1.401
Core                               160.9 x 116.4 um    166.8 x 119.1 um
Die                                19,323 um2          20,484 um2
Start, with scan flops and taps    57.3%               54.0%
Start, synthesized cells only      54.0%               50.9%
=================================  ==================  ==================

The first layout of the new outline (``make final`` on commit 8e89637) met
setup at SS by 10.8 ps after the ECO, in the flow's own timing, and by
16.3 ps in sign-off's slack check, with hold at FF at +8.1 ps. That thin
margin led to the setup margin and the lane guides of the record Worst paths
and a guided lane placement. The run with both then failed sign-off's
electrical check::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_arready

The port buffer of ``axi_arready``, which placement's repair had already
replaced with a buffer of its own, was taken out by the timing repair of the
clock tree step, so the port met an OR gate. The nets between the ports and
their buffers are now dont_touch from placement on, and the check passes.
The routed figures of the three runs are listed below (flow's own timing,
extracted after the ECO).

==============================  ===========  ============  ============
Figure                          Outline      Margin and    Port nets
                                only         guides        held
==============================  ===========  ============  ============
Worst setup slack, SS           +10.8 ps     +46.1 ps      +42.1 ps
Worst hold slack, FF            +7.7 ps      +8.2 ps       +7.1 ps
Global route overflow           9            6             6
Detailed route violations       0            0             0
Standard cells (taps aside)     34,281       33,428        33,508
Standard-cell area              5,445 um2    5,390 um2     5,396 um2
==============================  ===========  ============  ============

The full sign-off of the last run is recorded in ``runs/signoff_report.txt``.
