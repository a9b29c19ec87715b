.. ============================================================================
.. release_notes.rst        release 1.0 of the edge score engine
.. ============================================================================

=============================
sddmm_engine: Release Notes
=============================

1 Release 1.0
=============

Release 1.0 hands the sddmm_engine hard macro to chip integration. The
layout is the one of commit 9ba1ce3, and the last ``make signoff``, run from
a clean checkout of commit d43aa95 with an empty build folder, rebuilt it
byte for byte (Release sign-off from a clean checkout). The commits after
9ba1ce3 change documents and records only, and the repository keeps no tags,
so these notes name the commits. The release is summarized below.

=============================== ==============================================
Item                            Value
=============================== ==============================================
Version                         1.0
Layout                          commit 9ba1ce3
Sign-off verdict                SIGNOFF OPEN, 28 checks pass, mutants open
Release bars (``--release``)    not run, because the verdict is not PASS
Own checks                      all pass (scan, X, power, utilization, clocks, Vt)
Signed off                      no
=============================== ==============================================

The views are those of ``make views`` on that layout: the GDS, the LEF
abstract, Liberty models at SS and FF, the netlist with and without physical
cells, SPEF for each corner and the SDC of both modes. The integration notes
(``doc/integration.rst``) say what each holds and leaves out, and the power
datasheet (``doc/power.rst``) gives the power at idle, partial and full load.

2 Open
======

The block is not signed off. The items below stay open in
``signoff/pending``.

=============================== ==============================================
Item                            Figure and cause
=============================== ==============================================
Mutants, full draw              25 of 30 caught, 26 needed. None of the five
                                survivors changes a transfer at any port, so
                                no test can catch them. Sign-off's proofs and
                                its analysis of SRAM pins stop at fixed CPU
                                limits that ``patience`` does not raise, and
                                the row is marked as a fault of the command
                                (Mutant survivors of the frozen RTL, sections
                                2 and 3).
=============================== ==============================================

The SRAM timing, power and IR figures are estimates, because the macros'
views are typical only. The SRAMs have no layout in the kit, so the GDS holds
them as empty cells that stand for their LEF.

3 Changes since the last full sign-off
======================================

The changes below came after the full sign-off of commit 4fc7fe1.

- The core is sized from the floorplan's own cells, scan flops and taps
  included, at 1.4:1. The start reads 54.0% (was 57.3%) and the die is
  20,484 um2.
- Setup repair aims 30 ps past zero at every stage, and the lanes, the adder
  tree and the score FIFO are guided east of the banks in global placement.
  Setup slack at SS went from +17.2 to +48.7 ps.
- The nets between the ports and their buffers are held through repair.
- The clock check reports register skew, root gate lead and port registers
  apart, each against a target derived in the design specification.
- The power check reports TT, SS and FF, and ``make power-table`` writes the
  power datasheet.
- ``make views`` builds every hand-off view, and the integration notes cover
  the placement of 32 copies.
