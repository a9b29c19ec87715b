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

![Release 3.0 layout with placed cells by unit, the seven macros and the spare cells](doc/layout_256_lines.png)

The picture shows release 3.0, the newest, a derivative with a 256-line
cache (four 256x256 banks and two 64x28 tag macros) on a die of its own.

## Targets and results

The table compares the specification's design (release 1.0) and release
3.0 with their targets; release 2.2 and the others stand in the release
notes, section 6. The 1.0 figures come from the layout of commit `9ba1ce3`,
its full `signoff run` (`runs/signoff_report.txt`, `runs/signoff.csv`) and
its `make own-checks`. The 3.0 figures come from the layout of commit
`d9da2f9`, rebuilt unchanged at `8228d2e`, its `signoff run
signoff/sddmm_engine_256_lines.toml --record`
(`runs/lines_signoff_report.txt`) and `make lines-own-checks`. The clean
`make signoff` of commit `8228d2e` rebuilt every release and exited
0 in 91 min 53 s ("Sign-off of every release and release 3.0 from one clean
checkout"). Power ratios are judged at TT, with SS and FF in brackets.

| Target | Limit | 1.0 (`9ba1ce3`) | 3.0 (`d9da2f9`) | Run |
|---|---|---|---|---|
| `clk` period at SS | 943 ps | 943 ps | 943 ps | constraints |
| Setup slack at SS, `func` / `shift` | >= 0 ps | +48.7 / +188 ps | +76.4 / +277.1 ps | full sign-off, slack |
| Hold slack, every corner | >= 0 ps | +6.9 ps (FF) | +6.2 ps (FF) | full sign-off, slack |
| Sustained rate on hits | <= 8.0 cycles per edge | 8.000 | 8.000 | testbench `+test=workload` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 passed) | SIGNOFF PASS (28 passed) | full sign-off |
| Mutants, full / control draw | 26 of 30 / 14 of 20 | 25 / 18 | 26 / 19 | full sign-off |
| Coverage | 90% of lines and branches | 100%, 99.75% | 100%, 99.77% | full sign-off |
| Placed cells | about 34,000 (1.x) | 33,508 | 39,812 with 1,003 spares | final layout |
| Die area | 20,000 to 21,000 um2 (1.x), 31,000 to 32,300 um2 (3.0) | 20,484 um2 | 31,656 um2 | full sign-off, goals |
| SLVT share of cells | <= 25% | 4.1% | 6.2% | `make check-vt` |
| Idle / full-load cell power | <= 12% at TT | 9.1% (SS 11.1%, FF 8.9%) | 6.2% (SS 8.9%, FF 6.1%) | `make check-power` |
| Partial / full-load cell power | <= 40% at TT | 34.2% (SS 35.4%, FF 34.2%) | 31.5% (SS 33.1%, FF 31.4%) | `make check-power` |
| Static IR drop per rail | <= 3% | 2.16% VDD, 2.08% VSS | 2.81% VDD, 2.77% VSS | full sign-off, ir |
| Register skew, `clk` | <= 90 ps (1.x), 64 ps (3.0) | 61 ps (SS), 33 ps (FF) | 61 ps (SS), 41 ps (FF) | `make check-clocks` |
| Constrained, DRC, LVS | pass | pass | pass | full sign-off |

## Status

Release 3.0 is **signed off** at commit `8228d2e`: its sign-off gives SIGNOFF PASS and every
project check passes, with the register skew closed at 61 ps against 64 ps
("Release 3.0: register skew of the 256-line derivative"). Releases 1.0 to
2.2 are **not signed off**. Each ends in SIGNOFF OPEN, and each miss stands
in `signoff/pending` with its figure. Open items:

- The full mutant draw catches 25 of 30 in 1.0, 1.1 and 2.2 and 24 of 30 in 2.0 and 2.1, against 26 needed ("Mutant survivors of the frozen RTL").
- Register skew of releases 2.0, 2.1 and 2.2 is 60 or 61 ps at SS against the derived 53 ps ("Closure of the 833 ps grade (2.0)", section 4). The balancing that closed 3.0 was not applied to their frozen layouts.
- The equivalence job on the routed 2.2 netlist ends without an answer in ten variants, although sign-off's equiv and rtl checks pass.
- Release 2.1 leaves 68 chain inputs behind the spare flops untimed, a design miss in `func` that 2.2 closes and a fault of the sign-off command in `shift`.
- The idle ratio of release 2.0 is 12.3% at SS, above the 12% judged at TT. Hold margin at FF is +4.9 to +7.7 ps across the releases, +6.2 ps in 3.0.
- SRAM timing, power and IR figures are estimates, because the macros' views are typical only.
- The four mutant survivors of 3.0 change no valid output in lockstep through all twelve bench runs, but are not proved equivalent. The errors run's random floor of 3.0 is weaker than the releases' (release notes, section 7).
- The planned size of about 50,000 placed cells was corrected to about 34,000 at eight lanes, the most the statement allows ("Lane count from the cell count"). Release 3.0 places 39,812 with its spares.

## Test command

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the reference model's tests, sign-off's lock, design, bench, mutant
and coverage checks, the flow through global placement with its end checks,
the equivalence of the placed netlist with the RTL, the floorplan check and
`signoff run --early` on the placed DEF, the checks of releases 1.1 to 2.2
that need no routed layout, and the same lane for the 3.0 derivative beside
them. `make signoff` rebuilds every release and the derivative from a clean
checkout to GDS and the hand-off views and runs each sign-off and the
project's own checks. `make views` and `make metal-views` build the hand-off
views (`make lines-views` those of 3.0, checked by `make lines-check-views`), and `make model` runs the Murphi protocol models outside CI.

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

The documents in `doc/` are listed below.

| Document | Contents |
|---|---|
| Design Specification | units, clocks, clock tree targets, floorplan, budgets |
| Design Specification of the 256-line derivative | release 3.0's memories, changes, floorplan, budgets |
| Interface Specification | ports, formats, registers, arithmetic, resets |
| Design Review Findings | review findings and what covers each |
| Protocol Models | the Murphi models and the rules they settled |
| Verification | the testbench, its runs and checks |
| Integration Notes | views, pins, power, clocks, reset order, scan chains, and what changes with 3.0 |
| Power | power datasheets of 1.0, the 833 ps grade, 2.1, 2.2 and the 3.0 derivative (generated) |
| Release Notes | every release with its commits, verdicts, figures and open items |

`runs/` holds the run table and a record of each run that decided something,
such as "Lane count from the cell count", "Mutant survivors of the frozen
RTL", "BUSY_CYCLES ECO of release 1.1", "Closure of the 833 ps grade (2.0)",
"Release 2.1: spare cells and leakage recovery", "Release 2.2: metal-only ECO
on release 2.1", "Sign-off of releases 1.0 to 2.2 from a clean checkout",
"Release 3.0: first synthesis", "Release 3.0: floorplan and trial routes",
"Release 3.0: first full pass", "Release 3.0: register skew of the 256-line
derivative", "Release 3.0: mutant survivors in lockstep runs" and "Sign-off of every release and release 3.0 from one clean
checkout".
