.. ============================================================================
.. release_signoff_3_0.rst        clean sign-off runs with the derivative
.. ============================================================================

=======================================================================
Sign-off of releases 1.0 to 2.2 and the derivative from clean checkouts
=======================================================================

1 Runs
======

Two runs were made from fresh clones with an empty build folder and home and
an emptied environment (``PATH``, ``HOME``, ``FLOW_HOME``, ``TERM`` and the
KLayout Python path only). The lock check is not applicable in a clone,
which has no locked limits beside it.

========================= ========= =========== ==========================================
Run                       Commit    Time        Result
========================= ========= =========== ==========================================
``make signoff``          84500c8   86 min 31 s exit 2: 1.0 to 2.1 every part exit 0,
                                                2.2 part exit 2, derivative part exit 2
``make signoff-lines``    8bca348   35 min 26 s exit 0: SIGNOFF PASS, 28 passed
========================= ========= =========== ==========================================

2 Releases 1.0 to 2.2
=====================

The first run rebuilt the five releases with the flow scripts that the
derivative generalized (floorplan, placement, clock tree, spares and the
typical-only derate). Every final DEF, routed netlist, SPEF and GDS is
byte-identical to the earlier clean runs ("Sign-off of releases 1.0 to 2.2
from a clean checkout"). The first 16 hex digits of each SHA-256 are listed
below.

======= ================ ================ ================ ================
Release DEF              Netlist          SPEF             GDS
======= ================ ================ ================ ================
1.0     4e6d6b6adc234d6f 0debdc78d98353e5 a9a01ccb684b0034 0db689a2f7b9ddb4
1.1     eccd836b584bca56 940cd35282a26983 0162d25463236658 703ae2585ad7aaeb
2.0     084011f4ca68d580 af5a1329dc355c3c 6a1db2e59acad87f a20284bec20e5dd4
2.1     47bf00f8a0fa5caf 7a894adf6fab1031 fdff9701ec75767f ceca572b3e0ed8c0
2.2     e3f51eac8eed2d2a 545aa50300a39fbf b9fe7414b6ba81fa a5032c5c4ec9f910
======= ================ ================ ================ ================

The verdicts are those of the earlier run: 1.0 OPEN with 27 passed, 1.1 OPEN
28, 2.0 OPEN 28, 2.1 OPEN 27 (mutants and constrained) and 2.2 OPEN 28. The
own checks of every release gave the listed misses alone.

The 2.2 part failed in its fault cases::

    spares_gate_enable_high: passed a damaged input

The derivative's change to the spare fault cases had passed the layout's
own spare arguments to them, so the released case, which ties every enable
high, compared a netlist whose enables 2.2 already ties high against a
check told to expect them high. Commit bd3ad22 gives the cases a variable of
their own, empty for the releases. On the same clean build, 2.2's six spare
cases were then run again and each was detected.

3 Derivative
============

The derivative's part of the first run did not complete. Its sign-off
process was ended at 296 s, after the placement check, and its own checks
then ran on the layout of 84500c8, which predates the RTL freeze. That
layout's tag macros still hung behind clock buffers of their own, and the
clock check read 148 ps of register skew there. Its spare fault case for a
removed cluster also failed on its message, which commit 9937d75 mends.

The derivative was therefore signed off again from a fresh clone of commit
8bca348 with ``make signoff-lines``. The sign-off command gave SIGNOFF PASS
with 28 checks passed, the record check included, and the layout is
byte-identical to that of the working build::

    SIGNOFF PASS sddmm_engine_256_lines: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks gave the working build's figures, with the clock check open
on its listed row (register skew 76 ps against 64 ps), and all 25 of their
fault cases were detected. The run exited 0 in 35 min 26 s.

======= ================ ================ ================ ================
Release DEF              Netlist          SPEF             GDS
======= ================ ================ ================ ================
3.0     4021402ca327961f a6779ec5cd3dd3a0 e55b3309316c2fba aa8c91beeea3c3ad
======= ================ ================ ================ ================

4 Not done
==========

No single ``make signoff`` of a commit at or after bd3ad22 has run all five
releases and the derivative together. The parts that changed after 84500c8
are the spare fault cases (run again on 2.2's clean build) and the
derivative (signed off from its own clean clone).
