.. ============================================================================
.. floorplan_grid.rst        row, grid and outline settings of the floorplan
.. ============================================================================

=====================================
Floorplan rows, grid and outline
=====================================

1 Runs
======

The floorplan and power grid scripts were brought up before the RTL was
complete, on a trial netlist of about 34,000 cells with the block's ports and
its six SRAMs. Four settings in ``flow/config.tcl`` and ``flow/pdn.tcl`` came
from those runs. None depends on the netlist.

2 Channel rows
==============

With a channel of exactly 14 um between the halos, the tap step dropped every
row of both bank channels. The row pieces, cut to whole sites of 0.054 um,
came out just under 14 um, below the least width that is kept. The same
happened to the piece between the tag and replay macros at 14.07 um. The
channel is now 15 um between the halos, and the replay macro stands 50 um
from the core's west edge.

==========================  ==================  ==================
Setting                     Before              After
==========================  ==================  ==================
Channel between halos       14.0 um, no rows    15.0 um, tapped
Replay macro x              49.2 um             50.0 um
==========================  ==================  ==================

3 SRAM supply
=============

The SRAMs first had their own M5 straps, joined to the M8 mesh where a mesh
strap crossed them. The tag macro is 6 um tall and lay between the M8 straps
(24 um pitch), so its supply was cut off::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with
    0 cell and 1 block pins. ... (first u_tag/VDD).

The core's M5 straps now run over every SRAM at a pitch of 5.4 um, less than
the narrowest SRAM (8.36 um), so each M4 supply pin meets straps of both nets.
The SRAM grid holds only the M4 to M5 vias. ``check_power_grid`` then found
every shape of VDD and VSS connected.

4 Die edge
==========

With the core equal to the die, the grid generator made a supply pin of every
rail and strap end that met the die's edge, so VDD had pins on M2 and M8 as
well as M9. The core now sits 1.08 um (20 sites, 4 rows) inside the die, and
the supply pins are on M9 alone. The floorplan check holds the supply pins to
M9.
