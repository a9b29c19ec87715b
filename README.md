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
a compact die of 26,013 um2 that starts at 66.2% utilization) with its
full-load cell power cut by 9.0%. It takes 4.0's placement and pins whole,
so its LEF equals 4.0's, and changes only the clock tree and cell sizes.

## Targets and results

The table compares the specification's design (release 1.0) and releases
4.0 and 4.1 with their targets; the others stand in the release notes. The
1.0 figures come from the layout of commit `9ba1ce3`, its full `signoff run`
and `make own-checks`; the 4.0 figures from the layout of `ec83853`
(`runs/compact_signoff_report.txt`, `make compact-own-checks`); the 4.1
figures from the layout of `75b23db`, its `signoff run
signoff/sddmm_engine_256_compact_power.toml --record`
(`runs/compact_power_signoff_report.txt`) and `make
compact-power-own-checks`. Power ratios are judged at TT, with SS and FF in
brackets.

| Target | Limit | 1.0 | 4.0 | 4.1 | Run |
|---|---|---|---|---|---|
| Setup slack at SS, `func` / `shift` | >= 0 ps | +48.7 / +188 ps | +58.9 / +282.3 ps | +21.4 / +299.0 ps | sign-off, slack |
| Hold slack, every corner | >= 0 ps | +6.9 ps (FF) | +8.6 ps (FF) | +7.4 ps (FF) | sign-off, slack |
| Sustained rate on hits | <= 8.0 cycles per edge | 8.000 | 8.000 | 8.000 | testbench |
| Sign-off | SIGNOFF PASS | OPEN (28 passed) | PASS (28 passed) | OPEN (27 passed) | full sign-off |
| Full-load cell power at TT | 4.1: <= 13.045 mW (90% of 4.0) | 12.530 mW | 14.495 mW | 13.186 mW (-9.0%) | `check-power` |
| Full-load cell power at SS / FF | 4.1: <= 12.010 / 18.905 mW (4.0's) | 10.217 / 16.346 mW | 12.010 / 18.905 mW | 10.842 / 17.109 mW | `check-power` |
| Mutants, full / control | 26 of 30 / 14 of 20 | 25 / 18 | 26 / 19 | 26 / 19 | sign-off, mutants |
| Coverage, lines / branches | 90% | 100 / 99.75% | 100 / 99.77% | 100 / 99.77% | sign-off, coverage |
| Placed cells | about 34,000 (1.x) | 33,508 | 39,444 | 39,572 | final layout |
| Die area | see note | 20,484 um2 | 26,013 um2 | 26,013 um2 | sign-off, goals |
| Utilization, start / final | 54% (4.x: 66.2%) / 70% | 54.0 / 57.1% | 66.2 / 69.6% | 66.2 / 69.4% | `check-utilization` |
| SLVT share of cells | <= 25% | 4.1% | 7.0% | 5.7% | `check-vt` |
| Idle / full-load power | <= 12% | 9.1% (11.1, 8.9) | 6.1% (9.1, 5.9) | 5.2% (7.9, 5.0) | `check-power` |
| Partial / full-load power | <= 40% | 34.2% (35.4, 34.2) | 30.8% (32.6, 30.8) | 30.3% (31.9, 30.1) | `check-power` |
| Static IR drop, VDD / VSS | <= 3% | 2.16 / 2.08% | 1.68 / 1.64% | 1.76 / 1.72% | sign-off, ir |
| Register skew, `clk` | 90 ps (1.x), 64 ps (4.x) | 61 ps (SS) | 59 ps (SS), 39 ps (FF) | 62 ps (SS), 39 ps (FF) | `check-clocks` |
| Constrained, DRC, LVS | pass | pass | pass | pass | sign-off |

The die goals are 20,000 to 21,000 um2 (1.x) and at most 26,900 um2 (4.x).
Sign-off's own power goal for 4.1 is 12.947 mW of cells in the full-load
window (90% of 4.0's 14.386 mW there); 4.1 gives 13.070 mW.

## Status

Release 4.1 is declared at commit `30070dc` and is **not signed off**. Its
full-load cell power is 9.0% below release 4.0's at TT (13.186 against the
bar of 13.045 mW; sign-off reads 13.070 against its goal of 12.947 mW)
where 10% was set, so its sign-off ends in SIGNOFF OPEN with only that goal
open; every other check passes. Release 4.0 is **signed off** at commit
`d0490a8` and release 3.0 at `8228d2e`. Releases 1.0 to 2.2 are **not
signed off** and end in SIGNOFF OPEN. Each miss stands in `signoff/pending`
with its figure. The clean `make signoff` of `30070dc` rebuilt every
release, 1.0 to 4.0 byte for byte, and exited 0 in 95 min 5 s ("Sign-off of
every release and release 4.1 from one clean checkout"). Open items:

- Release 4.1 missed the 10% by 0.14 mW in three different attempts ("Release 4.1: full-load power recovery"). The rest lies in the flops' clock pins and data activity, which only the RTL can reduce, and in the spare clusters' own cells, and its register skew is 62 ps against 64 ps.
- The full mutant draw catches 25 of 30 in 1.0, 1.1 and 2.2 and 24 of 30 in 2.0 and 2.1, against 26 needed ("Mutant survivors of the frozen RTL").
- Register skew of releases 2.0, 2.1 and 2.2 is 60 or 61 ps at SS against the derived 53 ps ("Closure of the 833 ps grade (2.0)", section 4).
- The equivalence job on the routed 2.2 netlist ends without an answer, although sign-off's equiv and rtl checks pass.
- Release 2.1 leaves 68 chain inputs behind the spare flops untimed, a design miss in `func` that 2.2 closes and a fault of the sign-off command in `shift`.
- SRAM timing, power and IR figures are estimates, because the macros' views are typical only.
- The four mutant survivors of 3.0 and 4.0 change no valid output in lockstep through all twelve bench runs, but are not proved equivalent.
- Releases 4.0 and 4.1 end at 69.6% and 69.4% against the flow's 70% cap, so a later fix may add at most about 100 um2 of cells, and 4.0's global route leaves 39 gcell edges over the derated capacity (4.1's 15), which detailed routing clears.
- The planned size of about 50,000 placed cells was corrected to about 34,000 at eight lanes ("Lane count from the cell count").

## Test command

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the reference model's tests, sign-off's lock, design, bench, mutant
and coverage checks, the flow through global placement with its end checks,
the equivalence of the placed netlist with the RTL, the floorplan check and
`signoff run --early` on the placed DEF, the checks of releases 1.1 to 2.2
that need no routed layout, and the same lanes for the 3.0 derivative and
the 4.0 compact outline beside them (the latter with its byte-for-byte
source comparison, no second function run, and the check that release 4.1's
settings through global placement are 4.0's, so that 4.0's placement serves
4.1). `make signoff` rebuilds every release from a clean checkout to GDS and
the hand-off views and runs each sign-off and the project's own checks.
`make views` and `make metal-views` build the hand-off views (`make
lines-views`, `make compact-views` and `make compact-power-views` those of
3.0, 4.0 and 4.1, checked by `make lines-check-views`, `make
compact-check-views` and `make compact-power-check-views`), and `make
model` runs the Murphi protocol models outside CI.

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
| Design Review Findings | review findings and what covers each |
| Protocol Models | the Murphi models and the rules they settled |
| Verification | the testbench, its runs and checks |
| Integration Notes | views, pins, power, clocks, reset order, scan chains, and what changes with 3.0, 4.0 and 4.1 |
| Power | power datasheets of 1.0, the 833 ps grade, 2.1, 2.2, 3.0, 4.0 and 4.1 (generated) |
| Release Notes | every release with its commits, verdicts, figures and open items |

`runs/` holds the run table, the recorded sign-off figures and a record of
each run that decided something, named by title in the documents above,
from "Lane count from the cell count" to "Release 4.1: full-load power
recovery" and "Sign-off of every release and release 4.1 from one clean
checkout".
