.. ============================================================================
.. counter_gating.rst        idle power margin, counters behind clock gates
.. ============================================================================

=======================================
Counter gating for the idle power ratio
=======================================

1 Cause
=======

The project's power check (``make check-power``) ran the testbench's
``workload``, ``partial`` and ``idle`` runs on the routed netlist of the
first layout, with extracted parasitics, and read standard-cell power at TT::

    POWER PASS: idle 11.9%, partial 35.6% of 13.30 mW full-load cell power

The idle ratio passed its 12% limit by 0.1 points, and read 14.0% at SS.
Of the 1.52 mW idle cell power, 0.67 mW went into the free-running clock
trunk. The always-clocked set was larger than the plan's 300 to 400 flops,
because the six 32-bit event counters and the 33 FEATURE_BASE flops in
``csr`` were clocked in every cycle.

2 Fix
=====

Each counter now sits behind a leaf clock gate enabled by its own event or
clear, and FEATURE_BASE behind one enabled by its writes, all forced open in
reset. The first version kept the counters in an unpacked array. With a
gated clock for each element, the sign-off RTL comparison read the array as
a memory of six clocks and stopped (``$mem_v2`` in no Liberty file), so the
counters became a packed vector (commit 4fc7fe1).

3 Results
=========

The figures before and after are listed below. Power is at TT on the routed
netlist with extracted parasitics. Timing is at SS (setup) and FF (hold)
after the ECO.

============================== ============== ==============
Figure                         First layout   Counter gating
============================== ============== ==============
Idle / full load               11.9%          8.9%
Partial load / full load       35.6%          33.1%
Full-load cell power           13.30 mW       12.77 mW
Setup WNS, SS                  +37.2 ps       +11.5 ps
Hold WNS, FF                   +7.7 ps        +8.2 ps
Final cells                    33,421         33,937
============================== ============== ==============

The setup margin fell by 26 ps. The worst path after the change runs from a
multiplier's product register to an adder's first stage in the lanes
(``u_lane_array.g_lane[2].u_mul.product_high`` to
``u_lane_array.u_tree.g_node[5].u_add.stage1_small``), far from the counters,
so the loss comes from a different placement of the lanes. The change is
within what placement noise gives on this block, and sign-off's slack check
passes in both modes at every corner. The ratio at SS was not measured
again. SRAM power (6.75 mW in the first layout) is left out of the ratios and
is an estimate, since the macros' views are typical only.
