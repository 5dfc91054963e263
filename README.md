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

![Placed cells by unit](runs/run6_units.png)

The picture shows the placed cells of run 6 coloured by unit, branch 0 in
the north half and branch 1 in the south half in lighter shades, the
window SRAMs at the centre of the north and south edges and the histogram
SRAMs in the east third (`flow/layout_picture.py`).

**Status: not signed off.** RTL is frozen at commit 29237db with the die
at 189.972 × 135.0 µm (25,646.2 µm²), core 187.812 × 132.84 µm, set by the
synthesis of run 3 at 54% starting utilization and an aspect ratio of
1.414 (specification, section 5.7). The flow runs from the RTL to GDS,
with a scripted ECO stage on the routed database, and `make signoff`
writes the hand-off views and runs the whole sign-off, whose misses stand
in `signoff/pending`. Run 6 rebuilds the macro from synthesis with the
power grid of the specification, section 5.5, and the ECO stage. Until
its sign-off is recorded here, the layout figures below are those of
run 5.

## Targets and results

The layout and sign-off figures come from run 5: a clean clone built the
flow from the RTL to GDS and ran `make signoff` (commit 2dab3d2, the flow
scripts of 56123ed, the RTL of 29237db), see `runs/run5_route_signoff.rst`.
The IR figure comes from a rerun of the power and IR checks on the same
database with the feed points corrected (commit listed in the run record).
Runs are numbered as in `runs/runs.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | ≥ 2.457 GS/s per instance | 2.4576 GS/s | bench, workload run |
| Latency, port to port | fixed, ≤ 60 clocks | 53 in every run and branch | bench, all 12 runs |
| Bench runs | all pass, on RTL and netlists | 12 of 12 on RTL (commit d79c982); gate-level runs passed on both netlists of run 5 with 11 | run 5, `bench`, `gatesim` |
| Line and branch coverage | ≥ 90% | 98.6% lines, 98.6% branches | run 5, `coverage` |
| Mutants caught | ≥ 85% of 30, ≥ 70% of 20 | 28 of 30 (93.3%), 20 of 20 | commit d79c982, `mutants` |
| Setup at SS, extracted | WNS ≥ 0 | −19.0 ps, 18 of 27,281 endpoints, TNS −106 ps (open) | run 5, `slack` |
| Hold at FF, extracted | ≥ 0 | −1.3 ps, 4 scan inputs (open) | run 5, `slack` |
| Slew at SS | ≤ 320 ps | 54 pins over, worst 354 ps (open) | run 5, `electrical` |
| Clock insertion, skew at SS | ≤ 350 ps, ≤ 80 ps | 290.3 ps, 54.0 ps (own report); signoff: mean arrival 240.6 ps, skew 46.5 ps | run 5, `make report` |
| SLVT share | ≤ 25% of cells | 6.7% of 105,093 routed cells (3.0% RVT, 90.3% LVT) | run 5, `flow/report_size.tcl` |
| Starting utilization | 54% | 54.0% (61.7% routed, with the clock tree and repair) | run 3, run 5 |
| Aspect ratio | 1.4 : 1 | 1.414 (187.81 × 132.84 µm core, 492 rows) | run 3 |
| Die outline | fixed at RTL freeze | 189.972 × 135.0 µm, 25,646.2 µm² | run 3 |
| Routing | no overflow, no DRC, M1 to M7 | 0 overflow, 0 router violations, 0 DRC beyond the stock classes, M7 242 µm | run 5 |
| Static IR drop | ≤ 2% per rail | run 5 grid: VDD 4.69%, VSS 3.01% (sign-off, open); run 6 grid at placement: VDD 1.68%, VSS 1.69% (OpenROAD, `flow/ir_place.tcl`) | IR rerun on run 5; run 6 placement |
| Power, workload run | reported | 108.1 mW at TT (49.5 mW of it in the SRAMs) | run 5, `power` |
| Cells | about 52,000 plus 8 SRAMs | 98,031 synthesised (79,465 without buffers), 105,093 routed, 8 SRAMs | run 3, run 5 |
| Liberty against extracted port slack | within 10 ps at SS, TT, FF | not compared (open) | `make views` writes the views |

A second whole run with `--record` (commit 06d62ad) read 24 checks
passed and `ir`, `slack` and `electrical` open; its one failure was the
row for the run record, which that run wrote and which is now removed.
The misses stand in `signoff/pending` with their figures and causes.
Setup, hold and slew need repair on extracted parasitics, a scripted ECO
stage that the flow does not have yet. The IR drop needs a denser supply
grid at the window SRAMs, and the M7 supply straps lie 0.272 µm off the
plan's tracks with VDD and VSS in the other order, which a fix of
`flow/pdn.tcl` mends at the cost of a rebuild from the power grid. The
hand-off views were written from run 5 with `make views` (abstract LEF
without the reserved M7 bands, netlist, pin-order file, Liberty at SS, TT
and FF, each corner in a session of its own). They have not been compared
with the extracted port slack.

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
`.ci/run` on a clean clone of commit 4fcae4c with an empty HOME passed in
26 minutes.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration run above |
| `make place` | flow through timing repair and detailed placement, into `build/flow/` |
| `make route` | flow through clock tree, global and detailed routing |
| `make eco` | repair on extracted parasitics of the routed database, incremental route (`flow/eco.tcl`) |
| `make gds` | flow through the ECO stage, fill and GDS (`build/flow/6_final.gds`) |
| `make report` | extraction, clock insertion and skew at SS (`build/flow/reports/`) |
| `make views` | hand-off views in `build/flow/views/`: abstract LEF, netlist, pin order, SDC of both modes, Liberty and SPEF at SS, TT and FF |
| `make check` | floorplan and scan check of the placed design |
| `make reset-sim` | four-state reset simulation in Icarus (3 s) |
| `make scan-sim` | shift through all 16 chains of the placed netlist (about 9 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench under `signoff`, on RTL |
| `make signoff` | rebuilds to GDS, writes the views, then `signoff run signoff/cfr.toml` and the own checks (`flow/signoff.sh`); `RECORD=1` renews `runs/signoff.csv`; about 5 hours from a clean checkout, most of it detailed routing |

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
