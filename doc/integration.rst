.. ============================================================================
.. integration.rst        notes for placing the macro in the accelerator
.. ============================================================================

=======================================
sddmm_engine: Integration Notes
=======================================

1 Views
=======

The macro is delivered as the views below. ``make final views`` builds them
from a clean checkout into ``build/flow/final/`` and ``build/flow/views/``.

==================================== =====================================================
File                                 Contents
==================================== =====================================================
final/sddmm_engine.gds               layout, standard cells merged; the six SRAMs are
                                     referenced by name and come from the kit
views/sddmm_engine.lef               abstract: outline 163.026 x 118.53 um, pins,
                                     obstructions
views/sddmm_engine_ss.lib            timing model at SS, 0.63 V, 100 C
views/sddmm_engine_ff.lib            timing model at FF
views/sddmm_engine.v                 routed netlist
views/sddmm_engine.spef              extracted parasitics
views/sddmm_engine.sdc               constraints of the functional mode
==================================== =====================================================

Each timing model is written in a session of its own with only its corner
loaded, from a copy of the constraints without the port driving cells, so
that the driver is not counted twice at the top. The SRAM arcs inside rest on
the kit's typical views and are estimates. The models leave out the bounded
crossing between ``clk`` and ``reg_clk``, so arcs between the two clocks are
tighter in the model than in the layout.

2 Pins and power
================

Pins sit on the sides listed in the design specification, section 6.3: AXI
and source rows on the north edge (M5), edges on the west (M4), scores on the
east (M4), and the register port, clocks, resets and scan on the south (M5).
Signals use M1 to M7. The supply mesh is on M8 and M9, and its M9 straps are
the ``VDD`` and ``VSS`` block pins. The top must connect to every M9 strap.
The static drop inside the macro was measured with the block fed at these
pins, so the top's own drop adds to it.

3 Clocks and resets
===================

``clk`` must be within the macro's 943 ps and ``reg_clk`` 10 ns, the two
asynchronous to each other. Both resets are asserted asynchronously and
released inside the macro, each through two flops of its own clock. At
power-up both resets must be asserted, with ``rst_n`` released no earlier
than ``reg_rst_n`` has been low for 40 ns. ``rst_n`` is also the AXI port's
ARESETn, so the interconnect's read slave must be reset with it. The reset
lengths and release timing are given in the interface specification,
section 8.

4 Programming
=============

After reset, software writes FEATURE_BASE (128-byte aligned), then sets
CTRL.ENABLE and starts the edge and row streams. Between graph layers, and
after any change to FEATURE_BASE or the feature table, it writes CTRL.FLUSH
and waits until CTRL.FLUSH reads 0. The score stream must keep draining for
a flush to finish.

5 Scan
======

The nine chains are listed below, as stitched in the last layout.

========= ========= ========== =====================================
Chain     Clock     Flops      Note
========= ========= ========== =====================================
0 to 6    clk       893 each
7         clk       894
8         reg_clk   76         register port half of the bridge
========= ========= ========== =====================================

Shift runs with ``scan_en`` at 1 and both clocks at 10 ns. Every clock gate is
open while ``scan_en`` is 1. The ASAP7 scan flops have only an inverted
output, so a chain may invert data between flops. The chain order and the
inversions follow from the routed netlist, and ``make check-scan`` traces
them and shifts a pattern through every chain. The reset synchronizer flops
are not on any chain.
