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

Figures come from commit `@FIGURES_COMMIT@` and the runs named in the last
column (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at SS, func | >= 0 ps | @SETUP@ | @SETUP_RUN@ |
| Hold slack at FF | >= 0 ps | @HOLD@ | @HOLD_RUN@ |
| Sustained rate on hits | <= 8.0 cycles per edge | 8.000 | testbench `+test=workload` |
| Placed cells | about 50,000 | @CELLS@ | @CELLS_RUN@ |
| SLVT share of cells | <= 25% | @SLVT@ | @SLVT_RUN@ |
| Idle power / full load | <= 12% | @IDLE@ | @IDLE_RUN@ |
| Partial load power / full load | <= 40% | @PARTIAL@ | @PARTIAL_RUN@ |
| Static IR drop per rail | <= 3% | @IR@ | @IR_RUN@ |
| Outline | about 1.4:1 at 54% start | @OUTLINE@ | @OUTLINE_RUN@ |

## Status

@STATUS@

## Test command

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants`, the flow through global placement with its end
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
| `runs/` | run table and a record of each run that decided something |
