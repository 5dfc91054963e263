.. ------------------------------------------------------------------
.. run8_route_signoff.rst : clock leaves, fitted RC and sign-off
.. ------------------------------------------------------------------

==========================================
Run 8: clock leaves, fitted RC, sign-off
==========================================

Run 7b left two checks open. The clock slew at TT reached 89.4 ps, over
its 60 ps limit, at 70 pins of one leaf of the branch 1 histogram's gated
clock, and ``rtl`` could not pair a register that synthesis had merged in
the flush arbiter. Run 8 rebuilt the macro from synthesis in an empty
build folder with three changes: the RTL of commit a7eb127, which keeps
no such pair, leaf buffers moved back onto their registers after the
tree is built, and the wire RC fitted to the kit's extraction for every
estimate before routing.

Synthesis through detailed placement ran at commit bf6ddbe. The run was
continued with ``make signoff RECORD=1 RELEASE=1`` at commit 7b751bd,
which changed ``flow/cts.tcl``, ``flow/clock_tree.tcl``, the Makefile and
``flow/signoff.sh`` but no input of a stage up to placement, so that the
content stamps kept the placed database.

.. table:: Stage times of run 8

   =====================================  ==========  ============
   Stage                                  Time        Peak memory
   =====================================  ==========  ============
   Synthesis                              8.3 min     0.5 GB
   Floorplan, pins, power grid, scan      3.5 min     1.6 GB
   Global placement                       7.0 min     1.5 GB
   Repair at placement                    46.8 min    1.5 GB
   Detailed placement                     3.9 min     2.2 GB
   Clock tree and repair                  54.5 min    2.3 GB
   Global route and repair                40.2 min    3.5 GB
   Fillers and detailed route             125.8 min   34.6 GB
   ECO, both sessions                     14.7 min    3.9 GB
   =====================================  ==========  ============

Global placement, the clock tree and global route ran beside a trial of
the continuous-integration run and a trial of a buffer ECO (section 4),
which explains most of their longer times against run 7.

1 Clock leaves beside the histogram SRAMs
=========================================

The gated clock of the branch 1 histogram's write registers
(``data_clock``, 168 sinks) has registers on both sides of the histogram
SRAM, west of it and in the 18 µm strip east of it. The tree builder
spreads the points of its H-tree evenly over the box of the sinks, so
that several fell on the SRAM, and legalisation moved them to its east
edge. In run 7b's DEF six of that clock's 16 leaf buffers stand at
x = 173.0 µm, 22 to 32 µm from the centre of their registers, which all
lie west of the SRAM. Their wires run round the SRAM's north end on M2
and M3. The branch 0 histogram, mirrored in the north, has four such
leaves.

::

   [INFO CTS-0098] Clock net "u_branch1\/u_histogram\/data_clock"
   [INFO CTS-0101]  Average sink wire length 40.73 um
   clknet_4_1__leaf_u_branch1/u_histogram/data_clock: 14 sinks, buffer at (173.0, 11.3),
     centre of the sinks (143.6, 8.4), sinks within 9 x 2 um

``flow/cts.tcl`` now moves every leaf buffer (one that drives no other
tree buffer) whose loads' centre lies more than 10 µm away onto that
centre, before the tree is legalised. The long wire then lies on the
parent net, which drives a few buffer inputs from a BUFx12 instead of up
to 20 clock pins. Buffers above the leaves keep the places that the tree
builder balanced. A trial on run 7b's placement, with estimated
parasitics, moved 21 of 1,391 leaves. The farthest leaf after
legalisation then stood 20.1 µm from its loads' centre instead of
35.2 µm, with the insertion delay (342.4 ps) and skew (73.4 ps) at SS
unchanged.

In run 8 the tree builder left no histogram leaf astray, and the step
moved 14 of 1,396 leaf buffers, among them four leaves of the branch 1
meter's gated clock by 14 to 25 µm and four delay buffers ahead of clock
gates. The farthest leaf then stood 9.9 µm from its loads' centre.

::

   recentre clkbuf_4_15__f_u_branch1\/u_meter_pre\/gated_clock (9 loads) 24.5 um: (78.6, 51.8) to (55.3, 53.1)
   recentre: 14 of 1396 leaf buffers moved, farthest 42.3 um from its loads
   leaf_buffer_spread: farthest 9.9 um, clkbuf_4_1__f_u_branch1\/gen_engine\[0\].u_engine\/gated_clk

After routing, the report stage read 289.2 ps of insertion delay and
47.5 ps of skew at SS, extracted, against 310.9 ps and 73.0 ps in
run 7b. The wire RC of section 2 changes the tree's estimates too, so
the gain is not the leaf step's alone. A scratch timing of the ECO
stage's extraction with the TT libraries put the worst clock pin at
39.7 ps (an SRAM clock pin), none over 60 ps. The same script read
89.4 ps at ``write_high[57]`` and 70 pins over on run 7b, as the
sign-off did.

::

   clock_report insertion_ps 289.2 (u_branch0/u_histogram/u_ram/u_macro/clk)
   clock_report skew_ps      47.5
   clock_report: PASS

2 Wire RC before routing
========================

The flow now sources ``flow/wire_rc.tcl`` after the platform's values
wherever it reads the constraints. It holds the layer and wire values
fitted in ``run6_rc_correlation.rst``, section 3, and keeps the
platform's via values. On run 6's netlist they turned the placement
estimate of setup from 41.2 ps optimistic to 3.0 ps pessimistic against
the extraction, and the global-route estimate from 36.5 to 29.3 ps
optimistic. Repair at placement therefore started from −476.8 ps with
3,399 failing endpoints (run 7: −427.0 ps, 2,180) and ended at −16.3 ps,
as in run 7.

The table gives the slack that each stage left and read.

.. table:: Setup at SS (scan_en low) and hold at FF through the flow

   ====================================  ==============  ==============
   Stage                                 Run 7           Run 8
   ====================================  ==============  ==============
   Repair at placement, estimate         −16.7 / n/a     −16.3 / n/a
   Clock tree, before repair             −448.3 / −66.7  −407.7 / −55.1
   Clock tree, after repair              +19.9 / +6.8    +19.6 / +5.7
   Global route, before repair           −30.3 / −14.4   −11.1 / +0.5
   Global route, after repair            +17.0 / +10.0   +19.9 / +10.0
   Routed, extracted                     −11.6 / +5.8    +0.7 / +3.3
   After the ECO, extracted              +7.3 / +5.8     +0.7 / +3.3
   ====================================  ==============  ==============

Run 8's estimates use the fitted values and run 7's the platform's, so
the two columns differ in the estimate as well as in the layout. The
global route before repair read 19 ps better in setup than run 7's with
a more pessimistic estimate.

The gap between global route and extraction fell from 28.6 ps (run 7)
to 19.2 ps, and the routed macro met setup before the ECO for the first
time. Global routing had no overflow (26.1% of the derated capacity in
use). Detailed routing went from 32,714 violations to 0 in eight
iterations, with 484,757 µm of wire.

The worst path runs within the branch 0 histogram, from
``above_last_upper[15]`` to ``above_last_upper[14]`` through the
grant's prefix logic, at +0.7 ps. Every cell on it is SLVT already, so
the ECO's ten threshold swaps, made on the next paths in its search for
5 ps of margin, left that figure as it was. An AOI221x1 on the path
drives 10.4 fF with a slew of 157 ps, which a sizing ECO could take, but
the stage swaps flavours only. No hold path was under the ECO's 3 ps
target.

::

   == routed, extracted
   worst slack min 3.3
   worst slack max 0.7
   [INFO RSZ-0051] Resized 10 instances: 0 up, 0 up match, 0 down, 10 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 0 hold swaps

3 Sign-off
==========

``make signoff RECORD=1 RELEASE=1`` built the views and ran the own
checks, which all passed. Its call of the sign-off command asked for the
record and the release bars at once, which the command refuses, so that
call ran no check. ``flow/signoff.sh`` now refuses the pair itself.
``signoff run signoff/cfr.toml --record`` then ran alone on the same
build folder, at 14 jobs for 31 minutes, with the empty pending list of
commit e0188e6. It read SIGNOFF PASS with 28 checks passed and six with
nothing to judge, and renewed ``runs/signoff.csv``. The latency check,
which reads its report, passed (53 clocks in every run).

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   PASS  clocks       10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off of run 7b against run 8

   ==========================  ==========================  ==========================
   Figure                      Run 7b                      Run 8
   ==========================  ==========================  ==========================
   Verdict                     OPEN (clocks, rtl)          PASS
   Setup at SS, func           +7.3 ps                     +0.7 ps
   Hold at FF, TT, SS          +5.8, +11.7, +12.2 ps       +3.3, +8.9, +16.8 ps
   Clock slew at TT            89.4 ps (limit 60)          26.3 ps
   Clock skew at SS            60.7 ps                     31.9 ps
   Mean clock arrival at SS    256.2 ps                    239.6 ps
   rtl                         748 registers differ        every register paired
   Power at TT                 108.4 mW                    107.6 mW
   IR drop, VDD and VSS        1.04%, 1.03%                1.04%, 1.03%
   Routed cells, SLVT share    107,120, 10.8%              106,513, 10.4%
   ==========================  ==========================  ==========================

``signoff run signoff/cfr.toml --release`` then ran on the same build
folder with the record of commit bcf4f0b, at 14 jobs for 33 minutes
beside a trial of the continuous-integration run. It read SIGNOFF PASS
with 29 checks passed, among them ``record`` (17 of 17 figures as
recorded). This is release 1.0.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``rtl`` check paired every register and proved all but 835 of 40,989
compare points, which rest on 20,000 random cycles. The mutant draw on
this RTL caught 27 of 30 and 18 of 20, with the five survivors of the
verification plan, section 8.

4 Buffer ECO with incremental routing (trial)
=============================================

The ECO stage of the flow swaps threshold flavours only and leaves the
wires as they are. A buffer ECO with an incremental route was tried on
run 7b's routed database, at four threads beside the run, and is not in
the flow. Its repair worked. ``repair_design`` put six buffers on three
nets with slew misses, setup repair made four threshold swaps and one
upsize (−11.6 to +6.2 ps before extraction), and hold repair added 18
buffers. Unchanged cells were locked while the 29 changed ones were
legalised (at most 5.7 µm), and the wires of the 39 routed nets among
the 63 touched ones were destroyed. The incremental global route gave no
message, and GRT-0116, the stop of the first ECO script of run 5, did
not appear.

The detailed route did not finish in either trial. With guides kept only
on the touched nets, pin access took 23 minutes and the first iteration
still grew past 26 GB, as in a full route, until a memory guard stopped
it. With every other net held as special wires the route needed 8.6 GB
and went from 52 violations to one short in six iterations, then stopped
with DRT-0300 (no preferred access point) while it wrote its result, so
nothing was extracted. Holding nets this way hides their pins from pin
access, which is the likely cause and was not confirmed. The swap that
counted as a touched net changed no pin shape and should not have been
rerouted at all.

::

   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0198] Complete detail routing.
   [ERROR DRT-0300] Preferred access point is not found

