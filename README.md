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

![Placed cells by unit](runs/run8_units.png)

The picture shows the placed cells of run 8 coloured by unit, branch 0 in
the north half and branch 1 in the south half in lighter shades, the
window SRAMs at the centre of the north and south edges and the histogram
SRAMs in the east third (`flow/layout_picture.py`).

**Status: release 1.2 (revision 1) and release 1.1 signed off.** Run 15
built both levels with one `make signoff RECORD=1 SIGNOFF_JOBS=14` in a
clean clone of commit 68e43ea with an empty build folder and an empty
HOME, in 3 hours 0 minutes. Both sign-offs read SIGNOFF PASS, every own
check passed on both, and `runs/signoff.csv` came out unchanged. Every
sign-off figure of release 1.1 equals run 11's (commit 1677a3c), and
every figure of revision 1 equals run 14's. The die is 189.972 × 135.0 µm
(25,646.2 µm²), core 187.812 × 132.84 µm, fixed at RTL freeze
(specification, section 5.7). The RTL of release 1.1 changed after the
freeze only in the histogram's flush arbiter, for the worst setup path
of runs 5 and 6 and then for the `rtl` check.

**Release 1.2** is commit 68e43ea (tag `release-1.2`): revision 1, built
as an ECO on release 1.1 (section below). `signoff run
signoff/cfr_rev1.toml --release` on run 15's databases, in a run of its
own after the record, read SIGNOFF PASS: 30 checks passed, among them
the lock and the comparison of 18 figures with the record, and 4 had
nothing to judge. **Release 1.1** is commit 1677a3c (tag `release-1.1`).
`make signoff RELEASE=1` on run 11's final database read SIGNOFF PASS
with 29 checks passed. Release 1.0 was commit d53ca76, on run 8's
database. Later commits change only documents, the picture script
(`flow/layout_picture.py`) and its make target, the edge at which the
reference model takes RATIO and FLOOR for an adapted pair (every case
file stays as it was) and a comment in `flow/io_pins.tcl`, and are not
released. The
figures in this README are those of runs 11 and 15, whose sign-offs ran
at commits 1677a3c (release 1.1) and 68e43ea (both levels).

## Targets and results

The figures come from run 11 (commit 1677a3c, RTL of commit a7eb127),
one `make signoff RECORD=1 SIGNOFF_JOBS=14` from a clean clone with an
empty build folder and an empty HOME, both ECO stages included. See
`runs/run11_confirmation.rst`; runs 9 and 10b made the same databases,
and runs 13 (commit c942154, `runs/run13_confirmation.rst`), 14
(commit 810a1ff, `runs/run14_revision1.rst`) and 15 (commit 68e43ea,
`runs/run15_release12.rst`) the same sign-off figures.
Runs are numbered as in `runs/runs.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | ≥ 2.457 GS/s per instance | 2.4576 GS/s | run 11, `bench` |
| Latency, port to port | fixed, ≤ 60 clocks | 53 in every run and branch | run 11, `bench`, all 12 runs |
| Bench runs | all pass, on RTL and netlists | 12 of 12 on RTL; gate-level runs pass on both netlists | run 11, `bench`, `gatesim` |
| Line and branch coverage | ≥ 90% | 98.6% of lines, 98.6% of branches | run 11, `coverage` |
| Mutants caught | ≥ 85% of 30, ≥ 70% of 20 | 27 of 30 (90.0%, 2 more equivalent), 18 of 20 (90.0%, 3 more equivalent); 5 survivors listed in the verification plan, section 8 | runs 11 and 14, `mutants` |
| Setup at SS, extracted | WNS ≥ 0 | estimate: +6.1 ps in func after the buffer ECO (+0.7 ps before it, and before and after the ten threshold swaps); shift +4.17 ns | run 11, `slack` |
| Hold, extracted | ≥ 0 | +3.3 ps at FF (estimate), +9.0 ps at TT, +16.8 ps at SS (estimate) | run 11, `slack` |
| Slew at SS | ≤ 320 ps | 0 pins over (13 of 13 items) | run 11, `electrical` |
| Clock insertion, skew at SS | ≤ 350 ps, ≤ 80 ps | 289.2 ps, 47.5 ps (own report, extracted); sign-off: mean arrival 239.6 ps, skew 31.9 ps; clock slew 26.3 ps at TT (limit 60) | run 11, `make report`, `clocks` |
| SLVT share | ≤ 25% of cells | 10.4% of 106,516 routed cells (4.4% RVT, 85.2% LVT) | run 11, `flow/report_size.tcl` |
| Starting utilization | 54% | 54.0% (62.3% routed, with the clock tree and repair) | run 11 |
| Aspect ratio | 1.4 : 1 | 1.414 (187.81 × 132.84 µm core, 492 rows) | run 11 |
| Die outline | fixed at RTL freeze | 189.972 × 135.0 µm, 25,646.2 µm² | run 11, `goals`, floorplan check |
| Routing | no overflow, no DRC, M1 to M7 | 0 overflow, 0 router violations (also after the ECO route), `routing` and `drc` pass | run 11 |
| RTL against the final netlist | match | passes: every register paired, 835 of 40,989 compare points rest on 20,000 random cycles | run 11, `rtl` |
| LVS | clean | passes | run 11, `lvs` |
| Static IR drop | ≤ 2% per rail | estimate: VDD 1.04% (7.3 mV), VSS 1.03% (7.2 mV) at TT | run 11, `ir` |
| Power, workload run | reported | estimate: 107.6 mW at TT (49.5 mW of it in the SRAMs, 17.4 mW in the clock) | run 11, `power` |
| Cells | about 52,000 plus 8 SRAMs | 97,821 synthesised (79,099 without buffers and inverters), 106,516 routed, 8 SRAMs | run 11 |
| Liberty against extracted port slack | within 10 ps at SS, TT, FF | 204 ports, 0 outside 10 ps at every corner; largest differences 5.5 / 6.3 ps (SS), 2.1 / 2.6 ps (TT), 1.4 / 1.7 ps (FF), setup / hold | run 11, `flow/check_models.py` |

The figures marked estimate rest on the typical-only fakeram7 views
(integration notes, section 12): setup and hold at SS and FF on the
SRAM arcs, which the constraints derate by 10%, and the SRAM power, to
which the sign-off adds 2 mW per 64 × 28 SRAM and 5 mW per 128 × 64 SRAM,
and which feeds the IR drop. The same holds for revision 1's table.

Setup closed before the ECO for the first time. The fitted wire RC of
`runs/run6_rc_correlation.rst`, now used for every estimate before
routing, took the gap between global route and extraction from 28.6 ps
(run 7) to 19.2 ps, and the routed macro read +0.7 ps extracted. The worst
path lies in the branch 0 histogram's grant logic, all in SLVT, so the
ECO's threshold swaps could not add margin there. The clock slew miss of
run 7 came from leaf buffers that the tree builder left across the
histogram SRAMs from their registers. The flow now moves such leaves back
onto their registers, and run 8 read 26.3 ps of clock slew at TT, 289.2
ps of insertion delay and 47.5 ps of skew at SS. The Liberty views carry
port arcs measured on the flat macro (integration notes, section 2.1).
In run 11 every own check of `make signoff` passed: `scan_sim` (16
chains of 843 and 844 flops, 535 s), `reset_sim`, `size`, `floorplan`,
`clock_tree`, `latency` and `liberty_models`.

`make signoff` has two ECO stages on the routed database. The first
swaps threshold flavours on extracted parasitics and leaves the wires.
The second, `flow/eco_route.tcl`, runs where setup at SS has less than
5 ps of margin or a hold, slew, capacitance or fanout limit is missed:
buffering and sizing (no pin swaps, hold at SS, TT and FF with scan_en
free) with the extraction on every unchanged net and the global route's
estimate on changed ones, an
incremental global and detailed route, and then its own extraction. It
passes the routed database on only where that extraction reads no worse
than before, and otherwise the swapped one. In run 10 it added three
buffers and one upsize and took setup from +0.7 to +6.1 ps, in 50
minutes at 36 GB (`runs/run10_eco_route.rst`).

The cell count is well above the plan's estimate. The specification,
section 7, counts the cells of each unit against the plan and gives why
`ENGINES` stays at 3.

## Revision 1

Revision 1 adds READ_CLEAR (opcode 0x6), which reads a count register
and restarts it from zero at the same edge, and a revision field in
IDENT bits 11:8 (interface specification, section 6.1). The count
registers run free and wrap at 2^32, so software that measures rates had
to read twice and subtract, with no known starting edge. The rules were
reviewed before the RTL change (design review, section 3).

Release 1.1 stays as it was: its RTL, testbench and layout scripts are
unchanged and locked, and `make` still rebuilds its final database: runs
14 and 15 wrote the stage reports of runs 11 and 13, and run 15's DEFs
equal run 14's. The database files themselves differ from run 14's in
about 200 bytes, of the same file length, from the clock tree on. Revision 1's RTL and
test changes are patches in `eco/` applied to copies in `build/rev1/`.
Its gates (`eco/rev1_logic.v`, proved equal to revision 1's synthesis by
`equiv`) are built into release 1.1's final database at the D pins and
reset inputs of the counters and in the parser, placed with every start
cell locked and routed incrementally (`flow/rev1_eco.tcl`), and then
swapped to SLVT where the extraction finds a short path
(`flow/rev1_swap.tcl`). It is signed off by `signoff/cfr_rev1.toml` with
the same limits and a `[frozen]` table against release 1.1.

![Revision 1 gates over release 1.1's units](runs/rev1_gates.png)

The picture shows the 468 cells that revision 1 adds, in black, over the
placed units of release 1.1 in lighter shades. Most of them lie in one
cluster at the centre, where they drive the count registers of both
branches and of the configuration handler, and a row runs west to the
packet parser's registers. It
was drawn from run 15's final database of revision 1 by `make
rev1-picture` (`flow/layout_picture.py` with a name pattern, each new
cell drawn at least 1 µm square so that it shows).

The figures of revision 1 come from run 15 (commit 68e43ea,
`runs/run15_release12.rst`), one `make signoff` of both levels from a
clean clone. They equal run 14's, where the ECO was written
(`runs/run14_revision1.rst`). The [frozen] figures were 468 cells added,
none removed or moved, 1 resized (branch 1's reset register, swapped to
SLVT in place) and 1,732 nets rerouted.

| Target | Required | Revision 1 | Source |
|---|---|---|---|
| Start cells moved | 0 | 0 | run 15, `frozen` |
| Cells added | ≤ 1,000 | 468 | run 15, `frozen` |
| Latency | 53 clocks | 53 in every run | run 15, `bench` |
| Bench runs | all pass, RTL and netlists | 12 of 12 (`read_clear` and eleven twins); gate level passes | run 15, `bench`, `gatesim` |
| Coverage, mutants | ≥ 90%; ≥ 85% and ≥ 70% | 98.6% lines, 98.7% branches; 27 of 30, 18 of 20 | run 15 |
| Equivalence with revision 1's synthesis | proved | passes | run 15, `equiv` |
| Setup at SS, hold | ≥ 0 | +2.5 ps (estimate); +1.9 ps at FF (estimate), +8.5 ps at TT, +15.1 ps at SS (estimate) | run 15, `slack` |
| Clock insertion, skew at SS | ≤ 350 ps, ≤ 80 ps | 293.5 ps, 47.7 ps (own report); sign-off skew 33.6 ps | run 15 |
| IR drop, power | ≤ 2%; reported | 1.04% (estimate); 107.6 mW at TT (estimate), 1.32 mW leakage | run 15 |
| Routed cells, SLVT share | ≤ 25% | 106,984, 10.4% | run 15, `size` |
| Own checks | pass | all eight of `flow/signoff.sh`, `handoff_sdc` among them | run 15 |
| Whole sign-off | SIGNOFF PASS | PASS, 28 passed (record run); PASS, 30 passed with the release bars | run 15 |

For the chip, revision 1 changes IDENT and adds READ_CLEAR, and comes with
a new netlist, SPEF, Liberty and GDS. The LEF differs only in the
threshold-implant obstructions, and the pins, metal obstructions, size
and pin order are those of release 1.1 (integration notes, section 14).
Release 1.1's views stay in `build/flow/views/` (`make views`).

Release 1.1 is still built by the same commands: `make gds report`
builds its final database from the locked RTL and flow, `make views`
writes its views, and `make signoff-release1.1` signs it off with
`signoff/cfr.toml`. Revision 1 starts from that database.

## Tools

The project needs these tools on the machine: the `signoff` command,
which is the project's sign-off and the only source of SIGNOFF PASS;
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`,
`/opt/orfs/flow`); OpenROAD; Yosys with `read_slang`; Verilator;
Icarus Verilog; KLayout (layout pictures) and Python 3, with docutils
in the system Python for `make docs`. No PDK or
platform file is copied into the repository. Run-time copies go under
`build/`.

## Commands

`make ci` is the test command. It parses every document and run record
with docutils (`make docs`, `doc/check_rst.py`, which first sees a bad
input fail), runs the model self-test and replays every case through the
model, then `signoff run signoff/cfr.toml --only
lock,design,bench,coverage,mutants` beside the flow through global
placement (synthesis, floorplan, pins, power grid, scan swap and stitch,
global placement, legalisation with the placement checks), then
`signoff run --early` on that placement and the floorplan check
`flow/check_floorplan.py`, and the four-state reset simulation. The
function checks and the reset simulation of revision 1 run beside those of
release 1.1. A trial of `.ci/run` on a clean clone of commit e554703 with
an empty HOME passed in 13 minutes (777 s) on an idle machine, and one of
commit 0e29c3f in 24 minutes (1,470 s) at low priority beside the
detailed route of run 14. A trial of commit 68e43ea (release 1.2) passed
in 13 minutes (791 s) beside synthesis and placement repair of run 15.
A trial of commit 0add5a1 (documents and the picture target after
release 1.2) passed in 11 minutes (657 s) on an idle machine. A trial of
commit 2e7763b (documents, the model's RATIO and FLOOR edge and a pin
script comment) passed in 13 minutes (787 s), beside a build of the
pins stage at commit a28ce3f, whose 2_pins.odb was byte-identical to
the trial's.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration run above |
| `make docs` | every `doc/*.rst` and `runs/*.rst` read by docutils, which must report no warning (system Python with the apt package python3-docutils) |
| `make place` | flow through timing repair and detailed placement, into `build/flow/` |
| `make route` | flow through clock tree, global and detailed routing |
| `make eco` | threshold swaps on the extracted routed database, wires untouched: faster flavours on failing setup paths at SS, slower ones on hold paths under 3 ps at SS, TT or FF (`flow/eco.tcl`, `flow/eco_apply.tcl`) |
| `make eco-route` | buffers and sizing on the swapped database where setup at SS has less than 5 ps of margin or a hold, slew, capacitance or fanout limit is missed, an incremental global and detailed route, and an extraction that decides whether the routed result or the swapped database goes on (`flow/eco_route.tcl`, `build/flow/5_5_eco_route.odb`) |
| `make gds` | flow through both ECO stages, fill and GDS (`build/flow/6_final.gds`) |
| `make report` | extraction, clock insertion and skew at SS (`build/flow/reports/`) |
| `make views` | hand-off views in `build/flow/views/`: abstract LEF, netlist, pin order, SDC of both modes, Liberty (port arcs measured on the flat macro, `flow/model_arcs.tcl`) and SPEF at SS, TT and FF, the corners side by side (about 15 minutes) |
| `make check` | floorplan and scan check of the placed design |
| `make handoff-sdc-check` | the hand-off SDC of both modes read without the flow's helper scripts, every port's slack compared with the flow's constraints (`VIEWS_BUILD=build/rev1/flow` for revision 1) |
| `make leakage` | leakage at TT and SS of the final database (`make rev1-leakage` for revision 1) |
| `make rev1-sources` | patched copies of the RTL, testbench and reset simulation in `build/rev1/` |
| `make rev1-function` | bench, coverage and mutants of revision 1 (`signoff/cfr_rev1.toml`) |
| `make rev1-eco` | the revision 1 gates placed and routed on release 1.1's final database (`flow/rev1_eco.tcl`, `build/rev1/flow/7_2_route.odb`) |
| `make rev1-gds`, `rev1-report`, `rev1-views` | final database, GDS, extraction and views of revision 1 |
| `make rev1-picture` | `runs/rev1_gates.png`, revision 1's gates over the units (KLayout, about 10 s) |
| `make reset-sim` | four-state reset simulation in Icarus (3 s) |
| `make scan-sim` | shift through all 16 chains of the placed netlist (about 9 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench under `signoff`, on RTL |
| `make signoff` | rebuilds release 1.1 to GDS and routes the revision 1 ECO alone, then signs off release 1.1 (`signoff/cfr.toml`) beside the rest of revision 1, and then revision 1 (`signoff/cfr_rev1.toml`); each sign-off runs the own checks (`flow/signoff.sh`) with its views written beside it; `RECORD=1` renews the records in `runs/signoff.csv`, and `RELEASE=1`, in a run of its own after the record, applies the release bars; run 15 took 3 hours 0 minutes from a clean checkout, 2 hours 5 minutes of them to release 1.1's reports (run 13 took 4 hours 30 minutes for release 1.1 alone) |

Each stage saves a database in `build/flow/` and reruns only when the
content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, SRAM and clock-gate wrappers |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, one folder per run |
| `tb/` | self-checking testbench and the project's SRAM models (release 1.1, locked with `rtl/`) |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | synthesis settings and the Tcl stages of the layout flow |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, arithmetic, test plan, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `eco/` | revision 1: patches of the RTL and reset simulation, and the gate block of the ECO |
