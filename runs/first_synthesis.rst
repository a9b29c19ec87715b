.. ============================================================================
.. first_synthesis.rst        first synthesis of the RTL and its floorplan
.. ============================================================================

=====================================
First synthesis of the RTL
=====================================

1 Run
=====

The RTL of ``design.json`` was synthesized at full size, LANES = 8, at the
slow corner with every threshold flavour (``make synth``). The lookup, miss,
replay and issue units were still empty at that point, so their outputs were
tied and most of the cache logic was absent. The count below is therefore not
the planned size, and LANES was not set from it.

2 Results
=========

Synthesis kept only one of the six SRAMs, since nothing read the other five
yet. The synthesis script now keeps every SRAM (``-keep_macros``), so that the
floorplan always holds all six. The two runs compare as follows.

==============================  ===============  ===============
Figure                          First run        SRAMs kept
==============================  ===============  ===============
Cells                           18,779           18,858
Registers                       4,045            4,108
Cell area (um2)                 2,645            2,565
SRAMs                           1                6
SLVT share                      7.8%             7.8%
Worst slack, ideal clocks (ps)  -99.0            -101.5
==============================  ===============  ===============

Synthesis reported the clock missed by 13 ps by its own estimate of the
layout::

    Note: [FLOW-040] 18858 cells, 4108 of them registers, area 8505.3; the clock
    of 943 ps is missed by 13 ps, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_compute_reset.rst_n_out$_DFF_PN0_/QN
    to axi_rready

3 Floorplan
===========

At the starting utilization of 54% the core came to 149.6 x 106.9 um, which
leaves 22.9 um below the banks. The replay macro is 28 um tall, so the
floorplan stops::

    fakeram7_64x28 does not fit below the banks, whose lower edge is at 24.00 um

The plan's outline holds both south-west macros once the core is at least
120 um tall, which needs about 4,950 um2 of synthesized cells (the plan
estimates 6,500 um2). No change was made to the floorplan, since the missing
units account for the shortfall.

4 Trial placement
=================

To try the rest of the flow on this netlist, the starting utilization was
lowered to 40% for one run and set back afterwards. The core came to
173.8 x 124.2 um. The figures below rest on estimated wires and ideal clocks.

=================================  =====================================
Figure                             Value
=================================  =====================================
Setup slack at SS                  +34.4 ps, no failing endpoint
Hold slack at FF                   +5.7 ps
Placed cells                       20,542, SLVT 11.4%
Scan chains                        8 of 502 to 503 flops on clk, 76 on reg_clk
Synchronizer stages kept plain     6
Floorplan check                    pass
Equivalence, placed netlist        equivalent (``make equiv``)
Early sign-off on the placed DEF   lock, placement, sdc, constrained and
                                   exceptions pass
=================================  =====================================

Routing, the clock tree and hold repair were not run.
