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

![Placed cells by unit](runs/run7_units.png)

The picture shows the placed cells of run 7 coloured by unit, branch 0 in
the north half and branch 1 in the south half in lighter shades, the
window SRAMs at the centre of the north and south edges and the histogram
SRAMs in the east third (`flow/layout_picture.py`).

**Status: not signed off.** The last whole sign-off, of run 7b, read
SIGNOFF OPEN: 26 checks passed, setup and hold among them, and two stay
open in `signoff/pending`. The clock slew at TT is 89.4 ps at 70 pins of
one gated leaf net of a histogram, over its 60 ps limit, and `rtl` could
not pair two registers that synthesis merged in the histogram's flush
arbiter. The RTL of commit a7eb127 removes that pair and passed the `rtl`
check on its placed netlist in a trial, but has not been laid out. The
layout figures below therefore come from the RTL of commit f52d6f9. The
die is 189.972 × 135.0 µm (25,646.2 µm²), core 187.812 × 132.84 µm, fixed
at RTL freeze (specification, section 5.7). The RTL changed after the
freeze only in the histogram's flush arbiter, for the worst setup path of
runs 5 and 6 and then for the `rtl` check. Release 1.0 has not been
made, because its sign-off may leave nothing open.

## Targets and results

The figures come from run 7b. Run 7 rebuilt the macro from synthesis in
an empty build folder with the RTL and flow of commit f52d6f9, and its
sign-off read SIGNOFF FAIL on `routing`, `drc` and `lvs`, because the ECO
stage saved the database after an extraction that dropped the router's
patch shapes. Run 7b reran the fixed ECO stage (commit 00914f9), fill,
GDS, views and `make signoff RECORD=1` on run 7's routed database at
commit 71012b5, and `runs/signoff.csv` holds its figures. See
`runs/run7_route_signoff.rst`. Runs are numbered as in `runs/runs.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | ≥ 2.457 GS/s per instance | 2.4576 GS/s | run 7b, `bench` |
| Latency, port to port | fixed, ≤ 60 clocks | 53 in every run and branch | run 7b, `bench`, all 12 runs |
| Bench runs | all pass, on RTL and netlists | 12 of 12 on RTL; gate-level runs pass on both netlists | run 7b, `bench`, `gatesim` |
| Line and branch coverage | ≥ 90% | passed (3 of 3 items) | run 7b, `coverage` |
| Mutants caught | ≥ 85% of 30, ≥ 70% of 20 | 28 of 30 (93.3%, 2 more equivalent), 18 of 20 (90%, 3 more equivalent; 2 survivors in the decoded arbiter) | run 7b, `mutants` |
| Setup at SS, extracted | WNS ≥ 0 | +7.3 ps in func (−11.6 ps before the ECO's nine threshold swaps); shift +4.09 ns | run 7b, `slack` |
| Hold, extracted | ≥ 0 | +5.8 ps at FF, +11.7 ps at TT, +12.2 ps at SS | run 7b, `slack` |
| Slew at SS | ≤ 320 ps | 0 pins over (13 of 13 items) | run 7b, `electrical` |
| Clock insertion, skew at SS | ≤ 350 ps, ≤ 80 ps | 310.9 ps, 73.0 ps (own report, extracted); sign-off: mean arrival 256.2 ps, skew 60.7 ps; clock slew 89.4 ps at TT over its 60 ps limit at 70 pins of one gated leaf net (open) | run 7b, `make report`, `clocks` |
| SLVT share | ≤ 25% of cells | 10.8% of 107,120 routed cells (5.0% RVT, 84.2% LVT) | run 7b, `flow/report_size.tcl` |
| Starting utilization | 54% | 54.0% (62.4% routed, with the clock tree and repair) | run 7b |
| Aspect ratio | 1.4 : 1 | 1.414 (187.81 × 132.84 µm core, 492 rows) | run 7b |
| Die outline | fixed at RTL freeze | 189.972 × 135.0 µm, 25,646.2 µm² | run 7b, `goals`, floorplan check |
| Routing | no overflow, no DRC, M1 to M7 | 0 overflow, 0 router violations, `routing` and `drc` pass (run 7 failed them on the ECO's rewritten wires) | run 7b |
| RTL against the final netlist | match | 748 of 13,433 registers differ, 89 RTL registers without a partner (open); the RTL of a7eb127 passed on its placed netlist (trial, not laid out) | run 7b, `rtl` |
| LVS | clean | passes (run 7: 12 wires of the database missing from the GDS, from the same rewrite) | run 7b, `lvs` |
| Static IR drop | ≤ 2% per rail | VDD 1.04% (7.3 mV), VSS 1.03% (7.2 mV) at TT | run 7b, `ir` |
| Power, workload run | reported | 108.4 mW at TT (49.5 mW of it in the SRAMs, 18.1 mW in the clock) | run 7b, `power` |
| Cells | about 52,000 plus 8 SRAMs | 97,843 synthesised (79,094 without buffers and inverters), 107,120 routed, 8 SRAMs | run 7b |
| Liberty against extracted port slack | within 10 ps at SS, TT, FF | 204 ports, 0 outside 10 ps at every corner; largest differences 4.6 / 5.2 ps (SS), 2.6 / 3.0 ps (TT), 1.2 / 1.6 ps (FF), setup / hold | run 7b, `flow/check_models.py` |

Setup closed in run 7. The decoded arbiter took the histogram's paths
from −17.5 ps (run 6) to −11.6 ps once extracted, and the ECO's nine
threshold swaps to +7.3 ps, which the sign-offs of runs 7 and 7b
confirmed. The Liberty
views now carry port arcs measured on the flat macro, and the model check
passes at SS, TT and FF (integration notes, section 2.1). Of the own
checks of `make signoff`, `scan_sim` (16 chains of 843 and 844 flops),
`reset_sim`, `size`, `floorplan`, `clock_tree`, `latency` and
`liberty_models` passed in both runs. The fitted RC values of
`runs/run6_rc_correlation.rst` are not yet used by the flow. Two new
control mutants in the decoded arbiter survive (see the verification
plan, section 8).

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
`.ci/run` on a clean clone of commit a7eb127 with an empty HOME passed in
27 minutes.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration run above |
| `make place` | flow through timing repair and detailed placement, into `build/flow/` |
| `make route` | flow through clock tree, global and detailed routing |
| `make eco` | threshold swaps on the extracted routed database, wires untouched: faster flavours on failing setup paths at SS, slower ones on hold paths under 3 ps at FF (`flow/eco.tcl`, `flow/eco_apply.tcl`) |
| `make gds` | flow through the ECO stage, fill and GDS (`build/flow/6_final.gds`) |
| `make report` | extraction, clock insertion and skew at SS (`build/flow/reports/`) |
| `make views` | hand-off views in `build/flow/views/`: abstract LEF, netlist, pin order, SDC of both modes, Liberty (port arcs measured on the flat macro, `flow/model_arcs.tcl`) and SPEF at SS, TT and FF, the corners side by side (about 15 minutes) |
| `make check` | floorplan and scan check of the placed design |
| `make reset-sim` | four-state reset simulation in Icarus (3 s) |
| `make scan-sim` | shift through all 16 chains of the placed netlist (about 9 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench under `signoff`, on RTL |
| `make signoff` | rebuilds to GDS, writes the views, then `signoff run signoff/cfr.toml` and the own checks (`flow/signoff.sh`); `RECORD=1` renews `runs/signoff.csv`; the own checks run beside the sign-off command; about 6 hours from a clean checkout at 8 threads (run 7), most of it detailed routing and repair |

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
