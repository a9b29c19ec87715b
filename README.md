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

![Release 4.1 layout with placed cells by unit, the seven macros and the spare cells](doc/layout_256_compact_power.png)

The picture shows release 4.1, the newest: release 4.0 (release 3.0's
256-line cache derivative, four 256x256 banks and two 64x28 tag macros, on
a compact die of 26,013 um2 that starts at 66.1% utilization) with its
full-load cell power cut by 8.9%. It takes 4.0's placement and pins whole,
so its LEF equals 4.0's, and changes only the clock tree and cell sizes.

Every release, 1.0 to 4.1, carries the repairs of three RTL faults and of
the shift constraints ("Design Review Findings", section 11).
The frozen RTL in `rtl/` stays as released, and each release builds from a
copy of its sources with `repairs/rtl.patch` applied last. Releases 1.1 and
2.2 are layouts of their own on the outlines and pins of 1.0 and 2.1. The ECO scripts that make them from
1.0's and 2.1's routed layouts (`eco/chains.tcl`,
`eco/netlist.tcl`, `eco/patch.tcl`, `eco/repair.tcl`, and `metal/patch.tcl`,
`metal/route.tcl`, `metal/final.tcl`, `metal/settings.tcl`,
`metal/splice_def.py`, `metal/reference.py`) stay in the tree outside the
build and CI, and run at commit `9e5f71f` (`make signoff-eco`, `make
signoff-metal`).

## Targets and results

The table compares the specification's design (release 1.0) and releases
4.0 and 4.1 with their targets; the others stand in the release notes,
section 1.5. Every figure comes from one clean `make signoff
SIGNOFF_RECORD=--record` of commit `57d5df9`: the sign-off of each release
(`runs/*signoff_report.txt`) and its own checks (`runs/own_checks_report.txt`).
Power ratios are judged at TT, with SS and FF in brackets.

| Target | Limit | 1.0 | 4.0 | 4.1 | Run |
|---|---|---|---|---|---|
| Setup slack at SS, `func` / `shift` | >= 0 ps | +64.8 / +254.2 ps | +56.2 / +258.4 ps | +18.5 / +259.7 ps | sign-off, slack |
| Hold slack, every corner | >= 0 ps | +8.0 ps (FF) | +8.4 ps (FF) | +7.2 ps (FF) | sign-off, slack |
| Sustained rate on hits | <= 8.0 cycles per edge | 8.000 | 8.000 | 8.000 | testbench |
| Sign-off | SIGNOFF PASS | OPEN (26 passed) | OPEN (27 passed) | OPEN (26 passed) | full sign-off |
| Full-load cell power at TT | 4.1: <= 13.093 mW (90% of 4.0) | 12.825 mW | 14.548 mW | 13.257 mW (-8.9%) | `check-power` |
| Full-load cell power at SS / FF | 4.1: <= 12.014 / 18.978 mW (4.0's) | 10.609 / 16.738 mW | 12.014 / 18.978 mW | 10.840 / 17.203 mW | `check-power` |
| Mutants, full / control | 26 of 30 / 14 of 20 | 24 / 18 | 26 / 19 | 26 / 19 | sign-off, mutants |
| Coverage, lines / branches | 90% | 100 / 99.75% | 100 / 99.78% | 100 / 99.78% | sign-off, coverage |
| Placed cells | about 34,000 (1.x) | 34,399 | 39,260 | 39,300 | final layout |
| Die area | see note | 20,490 um2 | 26,013 um2 | 26,013 um2 | sign-off, goals |
| Utilization, start / final | 54% (4.x: 66.2%) / 70% | 54.0 / 57.5% | 66.1 / 69.6% | 66.1 / 69.3% | `check-utilization` |
| SLVT share of cells | <= 25% | 7.3% | 6.0% | 4.5% | `check-vt` |
| Idle / full-load power | <= 12% | 9.7% (12.3, 9.6) | 6.0% (8.8, 5.9) | 5.1% (7.6, 5.0) | `check-power` |
| Partial / full-load power | <= 40% | 34.4% (35.8, 34.4) | 30.6% (32.2, 30.5) | 30.1% (31.6, 30.0) | `check-power` |
| Static IR drop, VDD / VSS | <= 3% | 2.16 / 2.08% | 1.68 / 1.64% | 1.76 / 1.72% | sign-off, ir |
| Register skew, `clk` | 90 ps (1.x), 64 ps (4.x) | 55 ps (SS) | 57 ps (SS) | 62 ps (SS), 37 ps (FF) | `check-clocks` |
| `scan_en` timed to every SE pin, own clock | every pin | 7,342 | 7,879 | 7,879 | `check-enables` |
| Constrained | pass | open (tool) | open (tool) | open (tool) | sign-off |
| DRC, LVS | pass | pass | pass | pass | sign-off |

The die goals are 20,000 to 21,000 um2 (1.x) and at most 26,900 um2 (4.x).
Sign-off's own power goal for 4.1 is 12.992 mW of cells in the full-load
window (90% of 4.0's 14.436 mW there); 4.1 gives 13.140 mW.

## Status

No release is signed off. Every release ends in SIGNOFF OPEN with its misses
listed in `signoff/pending`, and the clean `make signoff` of `57d5df9`
ran every part in 100 min 54 s. It exited 2 on one part alone: release 4.1's LEF fault case named a pin's place that the layout no longer has, so it changed nothing and was not detected; the case as committed names the pin's place and is detected on the same build ("Repairs of every release: layouts and sign-off"). The repairs are
closed on every release: the repairs' bench passes on every release's copy
and each of its tests fails on the copy without the repairs (`make
unit-repairs`, `make unit-repairs-faults`, in CI). Open items:

- Sign-off's crossing check in shift mode fails on every release: `scan_en` is timed against each clock and its arrival at the other clock is cut, which the check takes for crossings without a bound; no bound can hold them within the port budget. It stands as a 'tool:' row, and the own check `enables` stands in ("Shift-mode timing of scan_en").
- Release 4.1's full-load cell power is 8.9% below the repaired 4.0's at TT (13.257 against the bar of 13.093 mW; sign-off reads 13.140 against its goal of 12.992 mW) where 10% was set. Its measures are those of "Release 4.1: full-load power recovery", taken again on 4.0's repaired placement; the rest lies in the flops' clock pins and data activity and in the spare clusters' own cells.
- The full mutant draw catches 24 of 30 in 1.0, 2.0 and 2.1 and 25 of 30 in 1.1 and 2.2, against 26 needed ("Mutant survivors of the frozen RTL"). Survivor 17 of 1.0, in the repaired bridge, is caught by the project's benches (`make unit-repairs-survivors`).
- Register skew of releases 2.0, 2.1 and 2.2 is 59, 57 and 59 ps at SS against the derived 53 ps ("Closure of the 833 ps grade (2.0)", section 4).
- Release 2.1 leaves 74 chain inputs behind the spare flops untimed, a design miss in `func` that 2.2 closes and a fault of the sign-off command in `shift`.
- SRAM timing, power and IR figures are estimates, because the macros' views are typical only.
- The four mutant survivors of 3.0 and 4.0 change no valid output in lockstep through all twelve bench runs, but are not proved equivalent.
- Releases 4.0 and 4.1 end at 69.6% and 69.3% against the flow's 70% cap, so a later fix may add at most about 100 um2 of cells.
- The flow's own functional view with `scan_en` free, which is no mode of the chip, shows the leakage recovery's RVT scan enable tree of 2.1 and 2.2 at -74.5 and -27.8 ps; sign-off times that tree in shift mode, where it passes.
- The planned size of about 50,000 placed cells was corrected to about 34,000 at eight lanes ("Lane count from the cell count").

## Test command

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the reference model's tests, sign-off's lock, design, bench, mutant
and coverage checks, the flow through global placement with its end checks,
the equivalence of the placed netlist with the RTL, the floorplan check, the
`scan_en` constraint check with its fault cases and `signoff run --early` on
the placed DEF; the same parts for releases 1.1, 2.0, 2.1 and 2.2 with their
unit benches and proofs; the lanes of the 3.0 derivative and the 4.0 compact
outline beside them (the latter with its byte-for-byte source comparison and
the check that release 4.1's settings through global placement are 4.0's, so
that 4.0's placement serves 4.1); and last the repairs' bench on every
release's copy with and without the repairs and on release 1.0's bridge
survivor. `make signoff` rebuilds every release from a clean checkout to GDS
and the hand-off views and runs each sign-off and the project's own checks
with their fault cases (`SIGNOFF_RECORD=--record` renews the recorded
figures). `make views` and `make metal-views` build the hand-off views
(`make lines-views`, `make compact-views` and `make compact-power-views`
those of 3.0, 4.0 and 4.1, checked by `make lines-check-views`, `make
compact-check-views` and `make compact-power-check-views`), and `make model`
runs the Murphi protocol models outside CI.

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
| Design Specification of the compact derivative | release 4.0's outline, floorplan, pins, grid and checks |
| Design Specification of the power recovery | release 4.1's measures, margins, leaf rule and power goal |
| Interface Specification | ports, formats, registers, arithmetic, resets |
| Design Review Findings | review findings, the faults found at the ports and what covers each |
| Protocol Models | the Murphi models and the rules they settled |
| Verification | the testbench, its runs and checks, and the repairs' bench |
| Integration Notes | views, pins, power, clocks, reset order, scan chains, and what changes with 3.0, 4.0 and 4.1 |
| Power | power datasheets of 1.0, the 833 ps grade, 2.1, 2.2, 3.0, 4.0 and 4.1 (generated) |
| Release Notes | every release with its commits, verdicts, figures and open items |

`runs/` holds the run table, the recorded sign-off figures and a record of
each run that decided something, named by title in the documents above,
from "Lane count from the cell count" to "Shift-mode timing of scan_en" and
"Repairs of every release: layouts and sign-off".
