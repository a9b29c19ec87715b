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

![Routed layout](doc/layout.png)

## Targets and results

Figures come from commit `4fc7fe1` and the runs named in the last
column (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at SS, func and shift | >= 0 ps | +17.2 ps (func), +242 ps (shift) | full sign-off, `runs/signoff_report.txt` |
| Hold slack at FF | >= 0 ps | +8.3 ps | full sign-off |
| Sustained rate on hits | <= 8.0 cycles per edge | 8.000 | testbench `+test=workload` in full sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (27 passed, mutants open) | full sign-off |
| Placed cells | about 50,000 | 33,937 (27,048 synthesized) | full sign-off; `runs/lane_count.rst` |
| SLVT share of cells | <= 25% | 4.2% | `make check-vt`, `runs/own_checks_report.txt` |
| Idle power / full load | <= 12% | 8.9% (TT) | `make check-power`, `runs/counter_gating.rst` |
| Partial load power / full load | <= 40% | 33.1% (TT) | `make check-power` |
| Static IR drop per rail | <= 3% | 2.17% | full sign-off |
| Outline | about 1.4:1 at 54% start | core 160.9 x 116.4 um (1.38:1), 54.0% of synthesized cells and macros; 57.3% with taps and scan flops | `make check-floorplan`, `make check-utilization` |

## Status

The design is **not signed off**. The last full `signoff run`, on the layout
of commit 4fc7fe1, ends in SIGNOFF OPEN: 27 checks pass (function, logic,
timing in both modes at SS, TT and FF, layout, DRC, LVS, power and IR), and
the mutant check is open at 25 of 30 mutants caught against 26 needed. Its
excerpt is in `runs/signoff_report.txt`, its figures in `runs/signoff.csv`.

Closed:
- RTL, testbench (12 runs, 100% of lines and 99.75% of branches covered), protocol models.
- Layout to GDS and hand-off views, with setup and hold met in `func` and
  `shift` at every corner, no router or DRC violation, and LVS clean.
- The project's own checks for scan shift, unknown outputs after reset,
  power ratios, clocks and the SLVT share pass (`runs/own_checks_report.txt`).

Open:
- Mutants: 25 of 30 caught (`signoff/pending`). The five survivors only keep a
  clock gate open or reload a register whose value is never read, so no test
  at the ports can see them, and sign-off's proof did not finish on them.
- Starting utilization: the own check reads 57.3% at the floorplan against
  54% (`signoff/pending`). The core is sized for 54.0% of the synthesized
  cells and macros; taps and the scan flop swap add the rest.
- Size: 33,937 placed cells against about 50,000 planned. The RTL is complete
  at eight lanes, and nothing is padded (`runs/lane_count.rst`).
- SRAM timing, power and IR figures are estimates, because the macros' views
  are typical only.

RTL freeze is declared at commit 4fc7fe1. Later RTL changes need a reason
from a report, a review or a failing test.

## Test command

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement with its end
checks, the equivalence of the placed netlist with the RTL, the floorplan
check with its fault cases, and `signoff run --early` on the placed DEF.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off and the project's own checks. `make model` runs the two Murphi
protocol models (Debian package rumur), outside CI.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, with their versions. Open tools do the rest: OpenROAD for
pictures and timing views, KLayout for the GDS merge, Verilator for the
testbench, rumur for the protocol models, and Python 3 with pytest.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | design specification: units, clocks, floorplan, budgets |
| `doc/interface.rst` | ports, formats, registers, arithmetic, resets |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/protocol_model.rst` | the Murphi models and the rules they settled |
| `doc/verification.rst` | the testbench, its runs and checks |
| `doc/integration.rst` | views, pins, power, reset order, programming, scan chains |
| `runs/` | run table and a record of each run that decided something |
