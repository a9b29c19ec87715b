.. ============================================================================
.. lines_survivors.rst        derivative's mutant survivors in lockstep
.. ============================================================================

==============================================
Release 3.0: mutant survivors in lockstep runs
==============================================

1 Runs
======

The sign-off command's mutant check catches 26 of the derivative's 30
mutants, which passes its bar of 85%, and leaves survivors 13, 15, 17 and
20. They are release 2.2's survivors 14, 16, 18 and 21, in units that the
derivative does not change. Each was run in lockstep with the unmutated
derivative, as 2.2's were ("Mutant survivors of the frozen RTL", section
2), now by ``make lines-survivors``. The four mutations are listed below.
Each changes one line of a copy of the derivative's RTL, and only in the
one instance that the sign-off report names.

======== ================================================ ==========================================
Survivor Sign-off's mutation                              Copy (``tests/cases/lines_survivor_*.sed``)
======== ================================================ ==========================================
13       ``!join_word[level][level]`` stuck at 1 in       the term forced to 1 for level 0 only
         ``u_lane_array.u_tree.g_join[0].hold_load``
15       ``!rst_n`` stuck at 1 in the write gate's enable the replay queue's write gate enable ORed
         (``u_replay_queue.u_write_gate``)                with 1
17       ``bank_enable[0]`` stuck at 1 at the bank 0      bank gate 0's enable tied to 1
         gate's ENA
20       ``lanes_enable`` stuck at 1                      the lanes gate's enable tied to 1
======== ================================================ ==========================================

A wrapper takes the engine's name, so that the testbench drives it
unchanged. It holds the unmutated engine, whose outputs the testbench sees,
and the mutant, whose modules are renamed, with the same inputs. Every
output is compared on both edges of ``clk`` and ``reg_clk``. A difference
at a valid output is one in a ready or valid output, or in a data output
while its valid or ``reg_ack`` is 1. Every run of the derivative's
design.json ran with its own plusargs, two-state with sign-off's options,
from all ones as sign-off's mutant check starts. A pair of unmutated
engines ran the same way as a baseline.

2 Results
=========

The results on the frozen RTL are listed below. The working build of commit
7dd6166 and the clean ``make signoff`` of commit 8228d2e gave the same
counts.

========== ============ ================== ================= ==============
Survivor   Runs passed  Valid differences  Other differences Other in reset
========== ============ ================== ================= ==============
none       12 of 12     0                  123,571           2,907
13         12 of 12     0                  123,869           3,205
15         12 of 12     0                  123,571           2,907
17         12 of 12     0                  123,589           2,925
20         12 of 12     0                  123,831           3,167
========== ============ ================== ================= ==============

No survivor changes a valid output. The baseline's other differences come
from the two engines' different random start in ``score_data`` after a
compute reset and in ``both_resets``, as in 2.2's runs. Every difference
that a survivor adds to the baseline lies in ``score_data`` while ``rst_n``
is low, which the interface specification leaves undefined. Survivor 15 is
equal to the baseline in every run. The four runs took 109 s in all.

The comparison was seen to fail on a mutant that sign-off catches (its
mutant 10, ``score_valid`` forced high, ``make lines-survivors-control``).
It gave 37 valid-output differences, in ``score_valid`` from the first
``clk`` edge of the power-on reset, although the testbench passed all twelve
runs.

3 Not done
==========

The survivors are not proved equivalent. The runs started from all ones
only, in two states, and 2.2's extra compute reset sweep and fill stress
were not repeated. No internal signal was watched, so survivor 15's effect
inside the engine was not seen.
