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
in `signoff/pending`. The figures below come from run 6 and its sign-off
at commit a04e7d5.

## Targets and results

The layout and sign-off figures come from run 6, which rebuilt the macro
from synthesis in an empty build folder with the flow scripts of commit
4fcae4c (the RTL of 29237db) and ran `make signoff RECORD=1` at commit
a04e7d5 on the routed database without the ECO stage (see
`runs/run6_route_signoff.rst`). The ECO stage that works, threshold swaps
in two sessions, was tried on the same routed database after the sign-off
had started and read setup −17.5 ps before and +7.4 ps after on the
extracted macro, with 15 cells swapped. It has not been signed off. Runs
are numbered as in `runs/runs.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | ≥ 2.457 GS/s per instance | 2.4576 GS/s | run 6, `bench` |
| Latency, port to port | fixed, ≤ 60 clocks | 53 in every run and branch | run 6, `bench`, all 12 runs |
| Bench runs | all pass, on RTL and netlists | 12 of 12 on RTL; gate-level runs pass on both netlists | run 6, `bench`, `gatesim` |
| Line and branch coverage | ≥ 90% | 98.6% lines, 98.6% branches | run 6, `coverage` |
| Mutants caught | ≥ 85% of 30, ≥ 70% of 20 | 28 of 30 (93.3%, 2 more equivalent), 20 of 20 | run 6, `mutants` |
| Setup at SS, extracted | WNS ≥ 0 | −17.5 ps, 5 of 27,281 endpoints, TNS −32.6 ps, without the ECO (open); +7.4 ps after the ECO of threshold swaps, OpenROAD on the extracted macro, not signed off | run 6, `slack` |
| Hold, extracted | ≥ 0 | +1.4 ps at FF, +10.6 ps at TT, +20.6 ps at SS | run 6, `slack` |
| Slew at SS | ≤ 320 ps | 0 pins over, worst 302.4 ps | run 6, `electrical` |
| Clock insertion, skew at SS | ≤ 350 ps, ≤ 80 ps | 291.7 ps, 59.2 ps (own report, extracted); sign-off: mean arrival 240.1 ps, skew 48.2 ps, clock slew 20.7 ps | run 6, `make report`, `clocks` |
| SLVT share | ≤ 25% of cells | 8.5% of 107,039 routed cells (4.7% RVT, 86.8% LVT) | run 6, `flow/report_size.tcl` |
| Starting utilization | 54% | 54.0% (62.4% routed, with the clock tree and repair) | run 6 |
| Aspect ratio | 1.4 : 1 | 1.414 (187.81 × 132.84 µm core, 492 rows) | run 6 |
| Die outline | fixed at RTL freeze | 189.972 × 135.0 µm, 25,646.2 µm² | run 6, `goals`, floorplan check |
| Routing | no overflow, no DRC, M1 to M7 | 0 overflow, 0 router violations, 0 DRC beyond the stock classes, M7 44 µm of signal wire | run 6 |
| Static IR drop | ≤ 2% per rail | VDD 1.04% (7.3 mV), VSS 1.03% (7.2 mV) at TT, 108 mW, worst at window SRAMs fed 3 to 9 µm away | run 6, `ir` |
| Power, workload run | reported | 108.3 mW at TT (49.5 mW of it in the SRAMs) | run 6, `power` |
| Cells | about 52,000 plus 8 SRAMs | 98,031 synthesised (79,465 without buffers and inverters), 107,039 routed, 8 SRAMs | run 6 |
| Liberty against extracted port slack | within 10 ps at SS, TT, FF | 204 ports compared; outside 10 ps at 199 (SS), 112 (TT) and 104 (FF), worst 36.3 ps setup and 18.7 ps hold, the views optimistic (open) | run 6, `flow/check_models.py` |

The whole sign-off of run 6 read SIGNOFF FAIL: 25 checks passed, `slack`
was open, and `ir` and `electrical` failed only because their rows in
`signoff/pending` had nothing left to cover. Both rows are removed, so the
next whole run reads SIGNOFF OPEN on this database, with setup at SS as
the one open class. The run renewed `runs/signoff.csv`. The power grid of
the specification, section 5.5, took the drop from 4.69% and 3.01% in run 5
to 1.04% and 1.03%, and the repair margins took the slew misses from 54 to
0. Setup missed by 17.5 ps because the gap between the global-route
estimate and extraction grew to 36.5 ps, against the 20 ps margin. The ECO
stage now swaps the failing paths to faster threshold flavours without
touching a wire, and read +7.4 ps on the same database, but that has not
been through the sign-off. Of the own checks of `make signoff`,
`scan_sim` (16 chains of 840 and 841 flops), `reset_sim`, `size`,
`floorplan`, `clock_tree` and `latency` passed and `liberty_models`
failed. The Liberty views stay in `signoff/pending`: OpenROAD's model
writer drops the derates from the check arcs and writes one
clock-to-output table from the late analysis, so the views read slack
optimistic at most ports.

The cell count is well above the plan's estimate. The specification,
section 7, counts the cells of each unit against the plan and gives why
`ENGINES` stays at 3.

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
`.ci/run` on a clean clone of commit 18fafa6 with an empty HOME passed in
25 minutes.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration run above |
| `make place` | flow through timing repair and detailed placement, into `build/flow/` |
| `make route` | flow through clock tree, global and detailed routing |
| `make eco` | threshold swaps on the extracted routed database, wires untouched: faster flavours on failing setup paths at SS, slower ones on hold paths under 3 ps at FF (`flow/eco.tcl`, `flow/eco_apply.tcl`) |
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
