<!-- ------------------------------------------------------------------
  README.md : Martingale-CFR transmit crest-factor reducer macro
------------------------------------------------------------------- -->

# Martingale-CFR

Martingale-CFR is a transmit crest-factor reducer hardened as one flat
ASAP7 macro (top module `cfr`) at 1228.8 MHz. Each instance serves two
transmit branches between the interpolator and the DAC framer, one complex
16-bit sample per branch per clock, and returns every sample after a fixed
53 clocks. Peaks above an adaptive threshold are cancelled by raised-cosine
gain dips from three window engines per branch, each with its own
64 × 28 SRAM, and a counted clip at the threshold catches what is left.
Per-branch meters, a 128-bin power histogram in a 128 × 64 SRAM and a
packet-based configuration lane complete the macro. The chip arrays 16
instances in a column.

![Placed layout](runs/run3_placed.png)

The picture shows the placed macro of run 3 (cell outlines, SRAM and pin
shapes on M4, M7 supply pins): branch 0 in the north half, branch 1 in the
south half, window SRAMs at the centre of the north and south edges and
histogram SRAMs in the east third.

**Status: not signed off.** The flow ends at detailed placement. Clock
tree, routing, GDS and the full `signoff run` have not been run, and
every check that needs them stands open in `signoff/pending`.

## Targets and results

The layout figures come from run 3 (commit 29237db) and the function
figures from `make function` at commit d90d10e. Runs are numbered as in
`runs/runs.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | ≥ 2.457 GS/s per instance | 2.4576 GS/s | bench, workload run |
| Latency, port to port | fixed, ≤ 60 clocks | 53 in every run and branch | bench, all 11 runs |
| Bench runs | all pass | 11 of 11 | `make function` |
| Line and branch coverage | ≥ 90% | 98.6% lines, 98.6% branches | `make function` |
| Mutants caught | ≥ 85% of 30, ≥ 70% of 20 | 27 of 30, 20 of 20 | `make function` |
| Setup at SS, placed | WNS ≥ −41 ps (5% of the period) | −4.9 ps, TNS −54 ps, 37 endpoints | run 3 |
| SLVT share | ≤ 25% of cells | 3.4% of placed cells | run 3, `flow/report_size.tcl` |
| Starting utilization | 54% | 54.0% (58.4% after placement) | run 3 |
| Aspect ratio | 1.4 : 1 | 1.414 (187.81 × 132.84 µm core, 492 rows) | run 3 |
| Cells | about 52,000 plus 8 SRAMs | 98,031 synthesised (79,465 without buffers), 99,069 placed, 8 SRAMs | run 3, see below |
| Clock insertion, skew | ≤ 350 ps, ≤ 80 ps | not measured (no clock tree yet) | open |
| Hold at SS and FF | ≥ 0 | −8.4 ps at FF before the clock tree | run 3, open |
| Static IR drop | ≤ 2% per rail | not measured | open |
| Liberty against extracted port slack | within 10 ps at SS, TT, FF | not measured | open |

The cell count is well above the plan's estimate. The specification,
section 7.2, gives the count of the first synthesis and why `ENGINES`
stays at 3.

## Tools

The project needs these tools on the machine: the `signoff` command,
which is the project's sign-off and the only source of SIGNOFF PASS;
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`,
`/opt/orfs/flow`); OpenROAD; Yosys with `read_slang`; Verilator;
Icarus Verilog; KLayout (layout pictures) and Python 3. No PDK or
platform file is copied into the repository. Run-time copies go under
`build/`.

## Commands

`make ci` is the test command. It runs the model self-test and replays
every case through the model, then `signoff run signoff/cfr.toml --only
lock,design,bench,coverage,mutants` beside the flow through global
placement (synthesis, floorplan, pins, power grid, scan swap and stitch,
global placement, legalisation with the placement checks), then
`signoff run --early` on that placement and the floorplan check
`flow/check_floorplan.py`, and the four-state reset simulation. A trial of
`.ci/run` on a clean clone of commit 7a66e86 with an empty HOME passed in
24 minutes, most of it synthesis (12 minutes) beside the mutants.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration run above |
| `make place` | full flow through timing repair and detailed placement, into `build/flow/` |
| `make check` | floorplan and scan check of the placed design |
| `make reset-sim` | four-state reset simulation in Icarus (3 s) |
| `make scan-sim` | shift through all 16 chains of the placed netlist (about 9 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench under `signoff`, on RTL |
| `make signoff` | the whole sign-off; needs the routed database, which the flow does not build yet |

Each stage saves a database in `build/flow/` and reruns only when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, SRAM and clock-gate wrappers |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, one folder per run |
| `tb/` | self-checking testbench and the project's SRAM models |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | synthesis settings and the Tcl stages of the layout flow |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, arithmetic, test plan, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
