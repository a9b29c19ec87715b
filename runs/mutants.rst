.. ============================================================================
.. mutants.rst        survivors of the mutant check after RTL freeze
.. ============================================================================

==================================
Mutant survivors of the frozen RTL
==================================

1 Finding
=========

The full sign-off on commit 4fc7fe1 (``runs/signoff_report.txt``) left the
mutant check open. The full draw missed its bar by one mutant, and the
control draw passed::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    note: survivor 8 (all): rtl/fill_path.sv:185: u_fill_path.g_request[1].next_bank_match stuck at 1 ...
    note: survivor 93 (control): rtl/fp32_add.sv:323: '!rst_n' stuck at 0 in 'stage2_valid | !rst_n' ...

The seven survivors are listed below with the effect that each has on the
engine.

======= ======= ================================ ===============================
Mutant  Draw    Change                           Effect
======= ======= ================================ ===============================
8       all     bank 1 match of the fill         bank 1 clocked before every
                request stuck at 1               fill write, with chip enable
                                                 low for other banks
12      all     level 0 hold load ignores the    hold register also loads odd
                word index                       words, never read from it
16      all     replay write gate enable stuck   write data register loads in
                at 1                             every cycle
18      all     bank 0 gate enable stuck at 1    bank 0 clocked in every cycle
21      all     ``lanes_enable`` stuck at 1      lanes clocked in every cycle
93      control node 1 output stage not loaded   its sum keeps the value from
                in reset                         before the reset
96      control ``write_line`` loaded in both    second load writes the value
                halves of a beat                 already held
======= ======= ================================ ===============================

2 Port analysis
===============

None of the seven can change a transfer. Every data register behind these
gates is loaded in the cycle that its valid bit is set, and the lanes take
bank data only in the cycle after the read. For 96, the line of the second
half is computed from the same entry, beat count and skid buffer slot as the
first, and an entry can't be reallocated before its last beat is written.
Only an R beat whose ID has no burst outstanding would change it, which the
AXI rules of the specification exclude.

This was checked by simulation. Each mutant was applied by hand to a copy of
the RTL outside the repository, with its modules renamed, and simulated in
lockstep with the unchanged engine. Both got the same inputs from the bench
and every output was compared on both edges of ``clk`` and ``reg_clk``. Each
ran every run of ``design.json`` and two extra sequences:

- a compute reset swept over 64 positions, 0 to 63 cycles after the third
  edge taken since the last reset, with edges 64 cycles apart, so that the
  reset meets a lone edge in every stage from the lookup to the score,
- twelve rounds of 16 edges with fills of 1 to 3 cycles held back for 80
  cycles and then released at once, with and without interleaved beats, so
  that fill writes to all four banks meet bank reads.

The simulator took sign-off's options (``--x-initial unique`` and
``--x-assign unique``, all ones from ``+verilator+rand+reset+1``). The
results are listed below, for commit 9e74cc2. A difference at a valid
output is one in a ready or valid output, or in a data output while its
valid or ``reg_ack`` is 1. The third column comes from a second build with
``--x-assign 0``, because with unique values two unchanged engines already
differ in ``score_data`` after a compute reset.

======= ======================= ===============================================
Mutant  Valid outputs, 14 runs  Other differences, 13 runs
======= ======================= ===============================================
8       none                    none
12      none                    ``score_data`` in reset, 255 cycles
16      none                    none
18      none                    ``score_data`` in reset, 2 cycles
21      none                    ``score_data`` in reset, 382 cycles
93      none                    ``score_data`` from each reset to the first
                                score, 68,480 cycles, and 2,741 in reset
96      none                    none
======= ======================= ===============================================

The counts leave out the ``both_resets`` run, where the two engines start
from different random states and differ in idle data outputs whether a
mutant is on or not. A scratch monitor in the same build also found no cycle
in which a bank had its chip enable high behind a closed gate, or lane work
behind a closed lane gate.

The specification leaves ``score_data`` undefined while ``score_valid`` is 0.
After a reset it holds what the score path computed in reset from SRAM
outputs that are unknown (the model reads X after a cycle without chip
enable), so two unchanged engines differ there too. No check of the bench
can therefore judge these differences. No test was added, because none of the
seven shows at a valid output.

3 Proofs and patience
=====================

Sign-off replaces a mutant that its proof shows to change no output, and
sets aside one that only changes SRAM pins while idle. The proof logs of the
runs below end as follows::

    proof8:   Output 0 of miter "proof_proof_miter" was asserted in frame 5.
    proof12:  No output failed in 7 frames.  Reached limit on the number of timeframes (8).
    proof16:  Output 0 of miter "proof_proof_miter" was asserted in frame 2.
    spread18: Output 1 of miter "spread" was asserted in frame 8.
    spread93: Output 1 of miter "spread" was asserted in frame 39.

The idle analysis of 8, 12 and 16 was still running when it was stopped, and
that of 96 and its proof gave no result. The proof commands carry a CPU limit
of 20 s and the idle analysis one of 14 s. The check was run again with
``patience`` raised, from a copy of ``signoff/sddmm_engine.toml`` outside the
repository that only adds ``name`` and ``patience``::

    signoff run COPY.toml --only mutants -j 4 --out OUT

The results of the runs are listed below. The full sign-off ran the check
beside all its other checks. Other jobs ran on the machine during the three
later runs (load 5 to 9), so their times vary by about 20%.

============================= ======== ========== ============ ==========
Run                           Patience All (26)   Control (14) Check time
============================= ======== ========== ============ ==========
full sign-off, commit 4fc7fe1 1        25 of 30   18 of 20     1,253 s
mutants only, commit 9e74cc2  1        25 of 30   18 of 20     329 s
mutants only, commit 9e74cc2  4        25 of 30   18 of 20     286 s
mutants only, commit 9e74cc2  8        25 of 30   18 of 20     352 s
mutants only, signoff 1.6d    1        25 of 30   18 of 20     256 s
full sign-off of the 1.1 ECO  1        25 of 30   18 of 20     1,033 s
============================= ======== ========== ============ ==========

The draw and the survivors are the same in every run, and no proof or idle
analysis decided a survivor. The check was tried again on commit 9b44be0
with signoff 1.6d, whose proof commands still carry ``prlimit --cpu=20`` and
``--cpu=14``. The ECO of release 1.1 changes only the register block, and its
draw holds the same mutants, in modules that the patch leaves as released. The CPU limits stayed at 20 s and 14 s at
patience 4 and 8, so patience does not reach these proofs, and none is set in
the configuration.

4 Outcome
=========

The full draw stays open at 25 of 30 in ``signoff/pending``, for release 1.0
and for the 1.1 ECO. The lockstep runs above show no difference at a valid
output of the sequences that were run, and no more. Sign-off's proofs of 8
and 16 found outputs that differ (frames 5 and 2 above), and did not say
which output or in which cycle. The proof cuts the SRAM instances out, so
their pins count among its outputs. A test that catches 8 or 16 is therefore
not ruled out. The control draw
passes with 18 of 20. On commit 9e74cc2, with two failure messages of the
bench corrected, the bench passes every run and its 12 runs take 8.6 s
together (``make bench``). Sign-off's design, bench and coverage checks pass
on the same tree
(``signoff run signoff/sddmm_engine.toml --only design,bench,coverage -j 4``),
with 100% of lines and 99.75% of branches covered.

The following was not done. The mutants were not synthesized, and no proof
was run outside sign-off. The lockstep bench and the mutated copies are not
kept in the repository.
