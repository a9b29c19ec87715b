# sddmm_engine

The sddmm_engine is the sampled dense-dense edge score engine of a
graph-inference accelerator, built as one flat ASAP7 hard macro for 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C. For each edge it multiplies the source's
64-element BF16 feature row with the destination's row and sums the exact
products in FP32 as a pairwise tree in element order. Source rows stay in two
1,024-bit row registers. Destination rows come through a two-way, 128-line
cache (four 256x128 data banks and a 64x28 tag macro) whose misses go out on
a 256-bit AXI4 read port. A 64x64 queue parks missed edges until their fill
returns. Eight BF16 lanes score one edge every 8 cycles on hits. A 32-bit
register port on its own 100 MHz clock holds configuration and counters.

![Placed cells by unit, with the six macros](doc/layout.png)

**Status: not signed off.** Five releases build from this checkout. Release
1.0 is the layout of commit `9ba1ce3`. Release 1.1 adds the BUSY_CYCLES
counter as a functional ECO on that routed layout (`eco/`, "BUSY_CYCLES ECO
of release 1.1"). Release 2.0 is a faster grade of 1.1 at 1.2 GHz (833 ps)
on the same die and pins, with its own RTL rewrites, synthesis and layout
(`grade/`, "Closure of the 833 ps grade (2.0)", layout picture
`doc/layout_1200.png`). Release 2.1 is a base-layer revision of 2.0 with 87
spare cell clusters for metal-only fixes and a leakage recovery stage
(`grade/spare.mk`, "Release 2.1: spare cells and leakage recovery", picture
`doc/layout_1200_spare.png`). Release 2.2 is a metal-only ECO on 2.1's routed
layout: a sticky STATUS[3] FILL_ERROR flag built from spare cells, and every
spare flop clocked in both modes (`metal/`, `eco/fill_error.patch`, "Release
2.2: metal-only ECO on release 2.1", picture `doc/layout_1200_metal.png`).
Each has its own sign-off configuration (`signoff/sddmm_engine.toml`,
`signoff/sddmm_engine_eco.toml`, `signoff/sddmm_engine_1200.toml`,
`signoff/sddmm_engine_1200_spare.toml`,
`signoff/sddmm_engine_1200_metal.toml`). All five end in SIGNOFF OPEN with
the mutant check open on pending rows, and 2.1 also its constrained check on
the chain inputs behind the spare flops, which 2.2 closes (see Open). Every
project check passes on 1.0 and 1.1. On 2.0, 2.1 and 2.2 the clock check
misses its derived register skew target and is listed as open, and on 2.2
the equivalence job on the routed netlist ends without an answer and is
listed too. Every other project check passes. "Release Notes" gives all
five releases.

## Targets and results

The 1.0 figures come from the layout of commit `9ba1ce3`, its full `signoff
run` (`runs/signoff_report.txt`, `runs/signoff.csv`) and its `make
own-checks` (`runs/own_checks_report.txt`). The 1.1 figures come from the
ECO layout of commit `1dfed3d`, its full sign-off and `make eco-own-checks`
("BUSY_CYCLES ECO of release 1.1"). Both were rebuilt byte for byte by the
clean `make signoff` of commit `1f3d6dd` ("Sign-off of releases 1.0 and 1.1
from a clean checkout") and again by the flow of the grade's commits. The
2.0 figures come from the grade's layout built from commit `97035f0`, its
full `signoff run signoff/sddmm_engine_1200.toml --record` and `make
grade-own-checks` ("Closure of the 833 ps grade (2.0)",
`runs/grade_signoff_report.txt`), and the clean `make signoff` of `1e6a3a6`
rebuilt all three layouts byte for byte and exited 0 ("Sign-off of releases
1.0, 1.1 and 2.0 from a clean checkout"). The 2.1 figures come from its
layout built from the scripts of commit `81dce7a`, its full `signoff run
signoff/sddmm_engine_1200_spare.toml --record` and `make spare-own-checks`
("Release 2.1: spare cells and leakage recovery",
`runs/spare_signoff_report.txt`). The clean `make signoff` of `75d7d66`, and
again of `ce18714`, rebuilt all four layouts byte for byte as commits
`1e6a3a6` and `81dce7a` build them, and exited 0 ("Sign-off of releases 1.0
to 2.1 from a clean checkout"). The 2.2 figures come from its layout built
from the scripts of commit `a7dff3d` on 2.1's final database, its full
`signoff run signoff/sddmm_engine_1200_metal.toml --record` and `make
metal-own-checks` ("Release 2.2: metal-only ECO on release 2.1",
`runs/metal_signoff_report.txt`). The clean `make signoff` of `01a4fe3`
rebuilt all five layouts, 1.0 to 2.1 byte for byte as before and 2.2 as its
record's build, and exited 0 in 66 minutes ("Sign-off of releases 1.0 to
2.2 from a clean checkout"). Power ratios are judged at TT, with SS and
FF in brackets.

| Target | Limit | 1.0 (`9ba1ce3`) | 1.1 ECO (`1dfed3d`) | 2.0 grade (`97035f0`) | 2.1 spares (`81dce7a`) | 2.2 metal (`a7dff3d`) | Run |
|---|---|---|---|---|---|---|---|
| `clk` period at SS | 943 ps (1.x), 833 ps (2.0) | 943 ps | 943 ps | 833 ps | 833 ps | 833 ps | constraints |
| Setup slack at SS, `func` | >= 0 ps | +48.7 ps | +45.5 ps | +29.7 ps | +18.6 ps | +18.6 ps | full sign-off, slack |
| Setup slack at SS, `shift` | >= 0 ps | +188 ps | +195 ps | +152 ps | +145 ps | +145 ps | full sign-off, slack |
| Hold slack, every corner | >= 0 ps | +6.9 ps (FF) | +6.9 ps (FF) | +7.7 ps (FF) | +7.2 ps (FF) | +4.9 ps (FF) | full sign-off, slack |
| Sustained rate on hits | <= 8.0 cycles per edge | 8.000 | 8.000 | 8.000 | 8.000 | 8.000 | testbench `+test=workload` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 passed) | SIGNOFF OPEN (29 passed, frozen included) | SIGNOFF OPEN (29 passed, frozen outline and pins and record included) | SIGNOFF OPEN (28 passed, frozen and record included; 27 in the `--record` run) | SIGNOFF OPEN (28 passed, frozen, goals and record included) | full sign-off |
| Mutants, full draw | 26 of 30 caught | 25 of 30 | 25 of 30 | 24 of 30 | 24 of 30 | 25 of 30 | full sign-off; "Mutant survivors of the frozen RTL", "Closure of the 833 ps grade (2.0)", section 6 |
| Mutants, control draw | 14 of 20 caught | 18 of 20 | 18 of 20 | 18 of 20 | 18 of 20 | 18 of 20 | full sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.75% branches | pass | 100% lines, 100% branches | 100% lines, 100% branches | 100% lines, 99.8% branches | full sign-off |
| Proofs of the RTL rewrites | every rewritten unit equal to 1.1 | | | 7 of 7 | 2.0's RTL | 2.0's RTL | `make grade-proofs` |
| Placed cells | about 34,000 | 33,508 (27,048 synthesized) | 33,742 (27,520 synthesized) | 34,164 (27,593 synthesized) | 36,586 (28,820 in the reference netlist with spares) | 36,586 (2.1's cells, 4 spares used) | final layout |
| Outline | about 1.4:1, 54% start | core 166.8 x 119.1 um, 54.0% | the same | the same, 54.3% start | the same, 55.2% start | 2.1's | `make check-utilization` |
| Die area | 20,000 to 21,000 um2 | 20,484 um2 | 20,484 um2 | 20,484 um2 | 20,484 um2 | 20,484 um2 | full sign-off, goals |
| Outline, pins, pin order of 1.0 | unchanged | | unchanged | unchanged | unchanged | unchanged | full sign-off, frozen |
| SLVT share of cells | <= 25% | 4.1% | 4.1% | 12.3% | 2.4% | 2.4% | `make check-vt` |
| Idle / full-load cell power | <= 12% at TT | 9.1% (SS 11.1%, FF 8.9%) | 9.0% (SS 11.1%, FF 8.9%) | 9.0% (SS 12.3%, FF 8.7%) | 8.7% (SS 10.4%, FF 8.6%) | 8.0% (SS 9.5%, FF 7.9%) | `make check-power`; "sddmm_engine: Power", "sddmm_engine 833 ps grade: Power", "sddmm_engine release 2.1: Power", "sddmm_engine release 2.2: Power" |
| Partial / full-load cell power | <= 40% at TT | 34.2% (SS 35.4%, FF 34.2%) | 34.6% (SS 35.7%, FF 34.6%) | 33.9% (SS 35.7%, FF 33.8%) | 34.5% (SS 35.5%, FF 34.5%) | 33.1% (SS 34.0%, FF 33.1%) | `make check-power` |
| Static IR drop per rail | <= 3% | 2.16% VDD, 2.08% VSS | 2.16% VDD, 2.08% VSS | 2.43% VDD, 2.34% VSS | 2.44% VDD, 2.34% VSS | 2.43% VDD, 2.34% VSS | full sign-off, ir |
| Register skew, `clk` | <= 90 ps (1.x), 53 ps (2.0) | 61 ps (SS), 33 ps (FF) | 61 ps (SS), 33 ps (FF) | 60 ps (SS, missed), 32 ps (FF) | 61 ps (SS, missed), 40 ps (FF) | 61 ps (SS, missed), 40 ps (FF) | `make check-clocks` |
| Tag macro after the miss entries | <= 53 ps (2.0) | | | +25 ps (SS) | +22 ps (SS) | +22 ps (SS) | `make grade-check-clocks` |
| Root gate lead, `clk` | <= 570 ps (1.x), 463 ps (2.0) | 120 to 250 ps | 120 to 250 ps | 220 to 253 ps (SS) | 121 to 263 ps (SS) | 121 to 254 ps (SS) | `make check-clocks` |
| Port register offset, `clk` | <= 47 ps (1.x), 41 ps (2.0) | 13 ps (SS) | 12 ps (SS) | 10 ps (SS) | 15 ps (SS) | 15 ps (SS) | `make check-clocks` |
| Cell leakage, full load, SS | <= 0.35 mW (2.1) | | | 0.407 mW | 0.190 mW | 0.186 mW | `make spare-check-leakage` |
| Spare clusters within reach of every placed cell | 12.5 um, 8.8 um in the control strip (2.1) | | | | 87 clusters, 1,227 cells, farthest cell 11.8 / 8.4 um | 87 clusters, 4 cells used, farthest cell 11.8 / 8.4 um | `make spare-check-spares` |
| Control units, clock tree and spares unswapped by the recovery | none swapped (2.1) | | | | none (3,639 swaps elsewhere) | none (2.1's swaps kept) | `make spare-check-recovery` |
| DRC, LVS | clean | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | full sign-off |
| ECO cells added / removed | <= 472 / 64 | | 289 / 55 | | | 0 / 0 | full sign-off, frozen |
| ECO cells resized / moved | 0 / 0 | | 0 / 0 | | | 0 / 0 | full sign-off, frozen |
| ECO nets rerouted | <= 1,416 | | 572 | | | 183 (at most 184) | full sign-off, frozen |
| Constrained check, `func` and `shift` | pass | pass | pass | pass | 68 chain inputs behind spare flops open | pass | full sign-off, constrained |
| Layers M6 to M9 and their vias | unchanged (2.2) | | | | | unchanged | full sign-off, frozen |
| FILL_ERROR cleared by a FILL_ERRORS write at idle | STATUS[3] equal to FILL_ERRORS != 0 (2.2) | | | | | pass on the RTL copy, the reference and the routed netlist | testbench `+test=errors`, gate simulation |

## Status

Closed:
- RTL, testbench (12 runs), protocol models and the reference model.
- Layout to GDS and the hand-off views (`make views`), with setup and hold
  met in `func` and `shift` at every corner, no router or DRC violation and
  LVS clean, for all four releases.
- Release 1.1: BUSY_CYCLES at register index 0x0E, made as a scripted ECO on
  the routed 1.0 database. Placement, clock tree, pins and outline of 1.0 are
  kept but for the new cells, the LEF abstract is unchanged, and the 1.0
  sources and scripts are as released.
- Release 2.0: the 1.1 function at 833 ps on the released die and pins, with
  an unchanged LEF abstract. Seven units are rewritten at fixed latency
  (`grade/rewrites.patch`), each proved equal to its 1.1 unit by sequential
  equivalence and run in lockstep with it, a fill completing or failing at
  every offset against an edge in lookup included. The locked 1.1 testbench
  passes unchanged at 833 ps. The plan's review findings GR-01 to GR-05 and
  the reviews of the rewrites are answered in "Design Review Findings". The
  flow scripts that the grade shares take its settings only from the
  environment, and 1.0 and 1.1 rebuilt byte for byte with them.
- Release 2.1: 87 spare clusters (1,227 cells) within 12.5 um of every
  placed cell and 8.8 um in the control strip, clocked behind their own gates
  and in the scan chains, and a leakage recovery by like-footprint Vt swaps
  that leaves the control units, the clock tree and the spares as the flow
  sets them. Leakage at SS full load 0.190 mW, idle ratio 10.4% at SS. The
  die, pins, pin order and LEF abstract are those of 2.0. The plan's review
  findings GS-01 to GS-04 are answered in "Design Review Findings".
- Release 2.2: STATUS[3] FILL_ERROR, set by a counted fill failure and
  cleared by a FILL_ERRORS write or reset, on a spare flop of cluster 4
  clocked by the FILL_ERRORS counter's gate, with a spare OAI21 and inverter
  into read data bit 3 and a spare buffer for hold. Every cluster gate's
  enable moved to its TIEHI, so all spare flops are clocked in both modes,
  sign-off's constrained check passes in `func` and `shift`, and the Liberty
  models gain the `scan_in[2]` arcs. No cell is added, removed, moved or
  resized; 183 nets are rerouted on M2 to M5, and M6 to M9 with their vias
  are unchanged (sign-off's frozen check). The LEF abstract is 2.1's byte
  for byte. The plan's review findings ME-01 to ME-03 are answered in
  "Design Review Findings".
- The grade's mutation survivors 8 and 10 run through the sequential
  equivalence job against the unmutated units (`make
  grade-survivor-proofs`, "Closure of the 833 ps grade (2.0)", section 6).
- Every project check on 1.0 and 1.1, on 2.0 and 2.1 all but the clock
  check, and on 2.2 all but the clock check and the routed equivalence job:
  scan shift, unknown outputs after reset, power ratios at TT (reported at SS
  and FF too), utilization, clock figures and the SLVT share.
- FF views of the RVT XOR2 and XNOR2 cells, which draw STA-1111 where a
  session reads TT first ("FF timing and power of the RVT XOR2 cells").
  Sign-off reads FF alone and times every arc.

Open:
- Mutants, full draw: 25 of 30 caught against 26 in 1.0 and 1.1, 24 of 30
  in 2.0 and 2.1, 25 of 30 in 2.2, whose testbench copy catches survivor 8
  with a `score_data` hold check (`signoff/pending`). Each survivor keeps a clock gate open, reloads a
  register that nothing reads or, for the grade's new survivor 8, changes
  `score_data` only while `score_valid` is low. A lockstep simulation of the
  1.x survivors found no difference at a valid output ("Mutant survivors of
  the frozen RTL").
  Sign-off's proofs and its analysis of SRAM pins stop at fixed CPU limits
  (20 s and 14 s) that `patience` does not raise, so the 1.x rows are marked
  as a fault of the sign-off command. The testbench is locked for the grade,
  so no test can be added.
- Release 2.0 register skew: 60 ps at SS against the 53 ps derived from the
  miss path's 710 ps (design specification, section 8.2), between a fill
  data register and bank 0's clock pin. Three layouts were tried, the best is
  kept, and every path meets setup and hold ("Closure of the 833 ps grade
  (2.0)", section 4).
- Release 2.0 idle ratio at SS is 12.3%, above the 12% judged at TT; release
  2.1 brings it to 10.4%.
- Release 2.1 and 2.2 register skew: 61 ps at SS against 53 ps, on the pair
  that sets 2.0's figure. 2.2 keeps 2.1's clock tree.
- Release 2.2 equivalence job: on the routed netlist against the patched RTL
  it ends without an answer (exit 2), with the spare flops and gates as registers
  without partner, in ten variants. The same job proves 2.1's routed netlist
  and the patched synthesis, and sign-off's equiv check (against the
  reference with the unused spares) and rtl check pass on 2.2 ("Release 2.2:
  metal-only ECO on release 2.1").
- Release 2.1 constrained check: the 68 chain inputs behind the spare flops
  are timed in no mode. In `func` this is the design's miss, since each spare
  gate's enable is tied low, and release 2.2 closes it by tying the enables
  high. In `shift` the sign-off timer takes the gate's clock output for a
  constant 0 although its test enable is 1, so those rows stay marked as a
  fault of the sign-off command ("Release 2.1: spare cells and leakage
  recovery", section 2.1), and `make spare-check-shift` times the paths in
  shift mode with the layout's timer instead. The rows gave the same result
  when tried again in the clean runs of `75d7d66` and `ce18714`, as did the
  1.x mutant rows.
- The flow's own timing reports of 2.1 after the recovery show `scan_en` to
  the test enables at up to -28.8 ps, because the flow times `scan_en` as a
  functional input. Sign-off holds it constant in both modes, and the scan
  enable tree was taken to RVT for that reason ("Release 2.1: spare cells
  and leakage recovery").
- SRAM timing, power and IR figures are estimates, because the macros' views
  are typical only.
- Hold margin at FF is +6.9 ps in 1.x, +7.7 ps in 2.0, +7.2 ps in 2.1 and
  +4.9 ps in 2.2, where the FILL_ERROR flop's scan output reaches the next
  spare flop through one spare buffer.

The planned size was corrected from about 50,000 to about 34,000 placed cells
at eight lanes, the most the statement allows. Nothing is padded and no
function is cut ("Lane count from the cell count"). RTL freeze of 1.x stands
at commit 4fc7fe1, and the RTL of 1.x and the testbench are locked.

## Test command

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement with its
end checks, the equivalence of the placed netlist with the RTL, the floorplan
check with its fault cases and `signoff run --early` on the placed DEF. For
the 1.1 ECO it runs the patched register unit bench and `signoff run
signoff/sddmm_engine_eco.toml --only lock,design,bench` on the patched copy.
For the 2.0 grade it runs the proofs of the rewrites with their fault cases,
the lockstep benches with their fault cases, `signoff run
signoff/sddmm_engine_1200.toml --only lock,design,bench`, the grade's flow
through global placement, the equivalence of its placed netlist with its RTL,
its floorplan check and `signoff run --early` on its placed DEF. For 2.1 it
runs the flow through global placement with the spare clusters, the
equivalence of the placed netlist with the RTL, the floorplan check,
`signoff run --early` and the spare check with its fault cases on the placed
layout. For 2.2 it runs the patched register unit bench and `signoff run
signoff/sddmm_engine_1200_metal.toml --only lock,design,bench` on the patched
copy. The grade's, 2.1's and 2.2's mutant and coverage checks, 2.1's
recovery, leakage and shift checks and the 2.2 layout ECO, which need the
routed layouts, run in `make signoff`.

`make signoff` rebuilds the five releases from a clean checkout to GDS and
the hand-off views, and runs each sign-off and each set of the project's own
checks with their fault cases, the grade's proofs, lockstep benches and
survivor proofs, the FILL_ERROR fault cases, and 2.1's and 2.2's view
comparisons, in two lanes once 1.0, 2.1 and the 2.2 ECO stand. `make views`
builds the hand-off views of 1.0 to 2.1 (1.1 in `build/eco/flow/views/`, 2.0
in `build/grade/flow/views/`, 2.1 in `build/spare/flow/views/`) and `make
metal-views` those of 2.2 (`build/metal/flow/views/`), `make eco-compare`,
`make grade-compare`, `make spare-compare` and `make metal-compare` compare
them, `make power-table`, `make grade-power-table`, `make spare-power-table`
and `make metal-power-table` write the power datasheets,
`make grade-paths` and `make spare-paths` list the worst paths by group,
`make grade-leakage-table` and `make spare-leakage-table` class the leakage and `make model` runs the two Murphi protocol models
(Debian package rumur), outside CI.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, with their versions. Open tools do the rest: OpenROAD for
timing views in the checks, KLayout for the GDS merge and the picture,
Verilator for the testbench, rumur for the protocol models, and Python 3 with
pytest. The flow reads the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME` (`/opt/orfs/flow` on this machine, which `.ci/run` takes when the
variable is unset).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | design specification: units, clocks, clock tree targets, floorplan, budgets |
| `doc/interface.rst` | ports, formats, registers, arithmetic, resets |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/protocol_model.rst` | the Murphi models and the rules they settled |
| `doc/verification.rst` | the testbench, its runs and checks |
| `doc/integration.rst` | views, pins, power, clocks, reset order, programming, scan chains |
| `doc/power.rst` | power datasheet of 1.0 at idle, partial and full load (generated) |
| `doc/power_1200.rst` | power datasheet of the 2.0 grade (generated) |
| `doc/power_1200_spare.rst` | power datasheet of release 2.1 (generated) |
| `doc/power_1200_metal.rst` | power datasheet of release 2.2 (generated) |
| `doc/release_notes.rst` | releases 1.0 to 2.2: commits, verdicts, frozen figures, changed views, open items |
| `eco/` | the 1.1 ECO: patch, scripts and make include; the 2.2 FILL_ERROR patch |
| `metal/` | the 2.2 metal ECO: settings, patch, route, splice, final and reference scripts, make include |
| `grade/` | the 2.0 grade: RTL rewrites and make include (settings in `flow/grade_1200.tcl`); release 2.1's make include (settings in `flow/grade_1200_spare.tcl`) |
| `runs/` | run table and a record of each run that decided something |
