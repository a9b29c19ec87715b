.. ============================================================================
.. scan_enable.rst        scan_en timed in the shift mode
.. ============================================================================

=======================================
Shift-mode timing of scan_en
=======================================

1 Cause
=======

Until this run the functional constraints held ``scan_en`` at 0 and the shift
constraints held it at 1, so no sign-off mode had a path from ``scan_en`` to
the SE pins of the scan flops or to the test enables of the clock gates.
Only the layout flow timed that tree, in its own functional view, which is
no mode of the chip. The shift mode now leaves ``scan_en`` free, so that it
times the shift and the capture cycles and ``scan_en`` into every SE pin at
SS and FF (Design Review Findings, section 11, RP-04).

2 Runs
======

Three forms of the shift constraints were run, on release 1.0's placed and
final layouts with the layout's timer (``scripts/scan_enable.tcl``) and then
with sign-off on every release. The first two failed, as listed below.

===== ============================================ ============================================== ====================================
Try   Shift constraints                            Result                                         Followed by
===== ============================================ ============================================== ====================================
1     ``scan_en`` free, its arrival against        chain 8's 79 scan enables (``reg_clk``) timed   the arrival against ``reg_clk`` too
      ``clk`` only (commit f4ee7f3)                against ``clk`` through the crossing bound:
                                                   setup -3224.5 ps at SS on
                                                   ``u_reg_bridge.hold_addr[2]``, no hold check
2     an arrival against each clock, the other     every SE pin timed against its own clock        false paths named by pin
      clock's arrival cut by false paths through   (setup +5703 ps, hold +14.0 ps, placed).
      ``scan_en`` (commit 24bbbd5)                 Sign-off: "2 of 15 exceptions match no path
                                                   in any mode" and "clk to reg_clk: no bound on
                                                   the paths to ...SE"
3     the same, with the false paths from one      the exceptions check passes; the crossing       kept (commit 7e222e0)
      clock to the other clock's SE pins, found    check still asks for a bound on the cut paths
      by ``all_registers``
===== ============================================ ============================================== ====================================

On release 1.0's final layout the third form gives, with the layout's timer,
setup +242.3 ps at SS and hold +7.7 ps at FF over the whole shift mode, and
+5509.3 ps and +22.2 ps on the worst ``scan_en`` paths, 7,342 of them, 7,263
against ``clk`` and 79 against ``reg_clk``.

3 What stays open
=================

Sign-off's crossing check takes the cut paths for crossings and asks for a
``set_max_delay -ignore_clock_latency`` bound. No bound can hold them: the
port budget puts ``scan_en`` at 4 ns of the 10 ns shift period, and the
limits cap a bound at 943 ps, which try 1 missed by 3.2 ns. The item stays
open on every release and its early runs as a 'tool:' row of
``signoff/pending``. ``make check-enables`` stands in, as an own check on
every release's final layout and in CI on the placed layout: every SE pin
timed from ``scan_en`` against its own clock, for setup and for hold, with no
path left from the other clock's arrival. Its cases ``shift_scan_en_held``
and ``shift_scan_en_crossing`` fail as they must. Making ``clk`` and
``reg_clk`` one clock in shift mode, which would remove the crossings, gave
hold of -81.1 ps at FF on the register bridge's crossings, whose hold the
two-clock constraints cut, and was not taken.

The item was tried again with signoff 1.6d, on release 1.0's final layout of
the clean run of commit 57d5df9 (``signoff run signoff/sddmm_engine.toml
--only constrained``, its own output folder, 617 s): the same item fails, with
79 SE pins of ``reg_clk`` from ``clk`` and 7,263 of ``clk`` from ``reg_clk``;
the other 18 items of the check pass.
