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

![Release 2.2 layout with placed cells by unit, the six macros and the spare cells](doc/layout_1200_metal.png)

The picture shows release 2.2, with the spare cells in magenta and the four
that its metal ECO uses in yellow.

## Targets and results

The table compares the specification's design (release 1.0) and release 2.2,
the newest of its line, with their targets. The 1.0 figures come from the
layout of commit `9ba1ce3`, its full `signoff run` (`runs/signoff_report.txt`,
`runs/signoff.csv`) and its `make own-checks` (`runs/own_checks_report.txt`).
The 2.2 figures come from its layout built from the scripts of commit
`a7dff3d` on 2.1's final database, its full `signoff run
signoff/sddmm_engine_1200_metal.toml --record` and `make metal-own-checks`
(`runs/metal_signoff_report.txt`). The clean `make signoff` of commit
`01a4fe3` rebuilt both layouts and exited 0 ("Sign-off of releases 1.0 to 2.2
from a clean checkout"). Power ratios are judged at TT, with SS and FF in
brackets. A limit marked 2.0 is that of the 833 ps grade, which 2.2 keeps,
and the ECO bounds of 472 / 64 cells and 1,416 nets are those of the 1.1 ECO.

| Target | Limit | 1.0 (`9ba1ce3`) | 2.2 metal (`a7dff3d`) | Run |
|---|---|---|---|---|
| `clk` period at SS | 943 ps (1.x), 833 ps (2.0) | 943 ps | 833 ps | constraints |
| Setup slack at SS, `func` | >= 0 ps | +48.7 ps | +18.6 ps | full sign-off, slack |
| Setup slack at SS, `shift` | >= 0 ps | +188 ps | +145 ps | full sign-off, slack |
| Hold slack, every corner | >= 0 ps | +6.9 ps (FF) | +4.9 ps (FF) | full sign-off, slack |
| Sustained rate on hits | <= 8.0 cycles per edge | 8.000 | 8.000 | testbench `+test=workload` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 passed) | SIGNOFF OPEN (28 passed, frozen, goals and record included) | full sign-off |
| Mutants, full draw | 26 of 30 caught | 25 of 30 | 25 of 30 | full sign-off; "Mutant survivors of the frozen RTL", "Closure of the 833 ps grade (2.0)", section 6 |
| Mutants, control draw | 14 of 20 caught | 18 of 20 | 18 of 20 | full sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.75% branches | 100% lines, 99.8% branches | full sign-off |
| Placed cells | about 34,000 | 33,508 (27,048 synthesized) | 36,586 (2.1's cells, 4 spares used) | final layout |
| Die area | 20,000 to 21,000 um2 | 20,484 um2 | 20,484 um2 | full sign-off, goals |
| SLVT share of cells | <= 25% | 4.1% | 2.4% | `make check-vt` |
| Idle / full-load cell power | <= 12% at TT | 9.1% (SS 11.1%, FF 8.9%) | 8.0% (SS 9.5%, FF 7.9%) | `make check-power`; "sddmm_engine: Power", "sddmm_engine release 2.2: Power" |
| Partial / full-load cell power | <= 40% at TT | 34.2% (SS 35.4%, FF 34.2%) | 33.1% (SS 34.0%, FF 33.1%) | `make check-power` |
| Static IR drop per rail | <= 3% | 2.16% VDD, 2.08% VSS | 2.43% VDD, 2.34% VSS | full sign-off, ir |
| Register skew, `clk` | <= 90 ps (1.x), 53 ps (2.0) | 61 ps (SS), 33 ps (FF) | 61 ps (SS, missed), 40 ps (FF) | `make check-clocks` |
| Constrained check, `func` and `shift` | pass | pass | pass | full sign-off, constrained |
| DRC, LVS | clean | pass, pass | pass, pass | full sign-off |
| ECO cells added / removed | <= 472 / 64 | | 0 / 0 | full sign-off, frozen |
| ECO cells resized / moved | 0 / 0 | | 0 / 0 | full sign-off, frozen |
| ECO nets rerouted | <= 1,416 | | 183 (at most 184) | full sign-off, frozen |
| Layers M6 to M9 and their vias | unchanged (2.2) | | unchanged | full sign-off, frozen |
| FILL_ERROR cleared by a FILL_ERRORS write at idle | STATUS[3] equal to FILL_ERRORS != 0 (2.2) | | pass on the RTL copy, the reference and the routed netlist | testbench `+test=errors`, gate simulation |

## Status

The design is **not signed off**. Every release ends in SIGNOFF OPEN, and
each miss stands in `signoff/pending` with its figure. Open items:

- The full mutant draw catches 25 of 30 in 1.0, 1.1 and 2.2 and 24 of 30 in 2.0 and 2.1, against 26 needed ("Mutant survivors of the frozen RTL").
- Register skew of release 2.0 is 60 ps at SS against the derived 53 ps, the best of three layouts ("Closure of the 833 ps grade (2.0)", section 4).
- Register skew of releases 2.1 and 2.2 is 61 ps at SS against 53 ps, on the pair that sets the 2.0 figure.
- The equivalence job on the routed 2.2 netlist ends without an answer in ten variants, although sign-off's equiv and rtl checks pass.
- Release 2.1 leaves 68 chain inputs behind the spare flops untimed, a design miss in `func` that 2.2 closes and a fault of the sign-off command in `shift`.
- The flow's own timing reports of 2.1 show `scan_en` to the test enables at up to -28.8 ps, because the flow times `scan_en` as a functional input.
- The idle ratio of release 2.0 is 12.3% at SS, above the 12% judged at TT.
- Hold margin at FF is +6.9 ps in 1.x, +7.7 ps in 2.0, +7.2 ps in 2.1 and +4.9 ps in 2.2.
- SRAM timing, power and IR figures are estimates, because the macros' views are typical only.
- The planned size of about 50,000 placed cells was corrected to about 34,000 at eight lanes, the most the statement allows ("Lane count from the cell count").
- Release 3.0, a 256-line cache derivative on a larger die, is in development ("sddmm_engine release 3.0: Design Specification of the 256-line derivative"). Its RTL is frozen at commit `00a949c`, and its first full pass of that commit gives SIGNOFF PASS (28 passed, setup +51.2 ps at SS, hold +6.8 ps at FF, mutants 26 of 30) with one own check open: register skew 76 ps at SS against the derived 64 ps ("Release 3.0: first full pass"). Its outline goal is not yet locked. The release notes, section 7, give its state.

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
views, and `make model` runs the Murphi protocol models outside CI.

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
| Integration Notes | views, pins, power, clocks, reset order, scan chains |
| Power | power datasheets of 1.0, the 833 ps grade, 2.1, 2.2 and the 3.0 derivative (generated) |
| Release Notes | every release with its commits, verdicts, figures and open items |

`runs/` holds the run table and a record of each run that decided something,
such as "Lane count from the cell count", "Mutant survivors of the frozen
RTL", "BUSY_CYCLES ECO of release 1.1", "Closure of the 833 ps grade (2.0)",
"Release 2.1: spare cells and leakage recovery", "Release 2.2: metal-only ECO
on release 2.1", "Sign-off of releases 1.0 to 2.2 from a clean checkout",
"Release 3.0: first synthesis", "Release 3.0: floorplan and trial routes",
"Release 3.0: first full pass" and "Sign-off of releases 1.0 to 2.2 and the
derivative from clean checkouts".
