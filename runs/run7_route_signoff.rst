.. ------------------------------------------------------------------
.. run7_route_signoff.rst : decoded arbiter, rebuild and sign-off
.. ------------------------------------------------------------------

=============================================
Run 7: decoded arbiter, rebuild and sign-off
=============================================

The worst setup path of runs 5 and 6 left the histogram's ``last_bin``
register, whose 7-bit value was compared with all 128 bins of the flush
arbiter. Its fan-out took a tree of four buffers and a NAND2x1 with six
loads, about 370 ps of the 813.8 ps period at SS, and the path missed by
19.0 and 17.5 ps once extracted. Repair margins (run 6) and threshold
swaps after routing moved the path but did not remove the cause.

Commit f52d6f9 keeps the last grant decoded instead: a 16-bit mask of
the bins after it within a group, a one-hot group and an 8-bit mask of
the groups after it, all loaded from the grant itself. Each mask bit
drives one gate in each of the eight groups. The grant order is
unchanged, and the testbench passed 15 of 15 items on the new RTL before
the run. The change adds 22 flops to each histogram (three mask bits are
constant and were removed by synthesis) and takes 188 cells off the
synthesized netlist (97,843 cells). It is recorded in the specification,
section 5.7.

Run 7 rebuilt the macro from synthesis in an empty build folder with
``make signoff RECORD=1``. Synthesis through global routing ran at
commit f52d6f9 (d50bef5 from the clock tree on, which changed only the
ECO script). The run was stopped three minutes into detailed routing and
restarted at commit f28957d, which changed the Makefile, the views and
the sign-off script but no input of a stage up to the ECO, so that the
content stamps took it straight back into detailed routing. Every stage
from detailed routing on ran at f28957d.

.. table:: Stage times of run 7

   =====================================  ==========  ============
   Stage                                  Time        Peak memory
   =====================================  ==========  ============
   Synthesis                              7.0 min     0.5 GB
   Floorplan, pins, power grid, scan      3.5 min     1.6 GB
   Global placement                       3.1 min     1.5 GB
   Repair at placement                    41.4 min    1.4 GB
   Detailed placement                     3.4 min     2.2 GB
   Clock tree and repair                  33.5 min    2.4 GB
   Global route and repair                32.0 min    3.5 GB
   Fillers and detailed route             117.1 min   34.3 GB
   ECO, both sessions                     14.1 min    3.9 GB
   =====================================  ==========  ============

Global routing had no overflow (26.5% of the derated capacity in use).
Detailed routing went from 33,251 violations to 0 in seven iterations,
with 496,994 µm of wire.

::

   [INFO DRT-0199]   Number of violations = 33251.
   [INFO DRT-0199]   Number of violations = 4111.
   [INFO DRT-0199]   Number of violations = 2958.
   [INFO DRT-0199]   Number of violations = 60.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Timing through the flow
=======================

The histogram stayed the worst unit at every stage, but by less. Before
repair at placement the new mask registers read −427 ps
(``above_last[8]``, the prefix of the grant), against −213 ps at
``last_bin[3]`` in run 6. Repair took them out of the worst paths, and
after the clock tree and at global route the worst endpoints before
repair were the pending counts of the bins, which the grant loads. The
table gives the slack that each stage left, with the same margins as
run 6 (20 ps setup, 10 ps hold).

.. table:: Setup at SS (scan_en low) and hold at FF after each stage's repair

   ============================  ==============  ==============
   Stage                         Run 6           Run 7
   ============================  ==============  ==============
   Clock tree, estimate          +20.2 / +5.4    +19.9 / +6.8
   Global route, estimate        +19.0 / +10.0   +17.0 / +10.0
   Routed, extracted             −17.5 / +1.4    −11.6 / +5.8
   After the ECO, extracted      +7.4 / +3.4 ¹   +7.3 / +5.8
   ============================  ==============  ==============

¹ ECO trial on run 6's routed database (attempt 7 of
``run6_route_signoff.rst``), not signed off.

The gap between global route and extraction was 28.6 ps for setup
(36.5 ps in run 6) and 4.2 ps for hold. The worst extracted endpoints
were ``take_amount`` of both histograms, seven endpoints in all
(TNS −31.6 ps). The ECO swapped nine cells of the branch 0 histogram
from LVT to SLVT and found no hold path under its 3 ps target.

::

   == routed, extracted
   worst slack min 5.8
   worst slack max -11.6
   tns max -31.6
       final |  0 |  9 |  0 |  0 |  0 | +0.0% |  7.296 | ... | u_branch1/u_histogram/take_amount\[1\]$_DFFE_PP_/D
   eco: 0 hold swaps
   == after the ECO, extracted
   worst slack min 5.8
   worst slack max 7.3

Sign-off
========

``signoff run`` (8 jobs, 54 minutes beside the start of run 7b) read
SIGNOFF FAIL. Of its checks 23 passed, setup and hold among them, and
``routing``, ``drc``, ``lvs``, ``clocks`` and ``rtl`` failed. The own
checks, run beside it, all passed, ``liberty_models`` with 0 of 204 ports
outside 10 ps at SS, TT and FF (largest differences 4.6 ps of setup and
5.2 ps of hold at SS).

::

   PASS  slack        36 of 36 items passed
   FAIL  lvs          fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS:
                      on M2 at 142.494 2.583 um, on M2 at 22.794 5.445 um, ... and 7 more
   FAIL  drc          fail rule/V1.M2.EN.2: 18520 of 'enclosure of V1 by M2 on one side : 5nm' ...
                      fail rule/M3.S.6: 1610 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  clocks       fail slew/func/TT: 89.421 ps (at most 60),
                      u_branch1/u_histogram/write_high[57]$_DFFE_PP_/CLK; 70 of 13497 pins over
   FAIL  routing      fail rules/Corner_Spacing/M3: 8466 in .../routing/violations.txt ...
                      note: no wire has a patch: extract_parasitics drops them, so write the
                      database and the DEF before it
   FAIL  rtl          fail registers: 748 of 13433 registers' next states differ from the RTL:
                      u_branch1.u_histogram.last_group, u_branch0.gen_engine[0].u_engine.depth_claimed[0], ...
                      note: 89 registers of the RTL have no partner: u_branch1.depth_s11[0],
                      u_branch1.u_histogram.group_after[1], u_branch1.u_histogram.last_group[6], ...

``flow/eco_apply.tcl`` made the threshold swaps, extracted the database
for its report and only then wrote ``5_4_eco.odb``. The extraction
rewrites the wires of the database and drops the patch shapes that the
detailed router adds for minimum area and via enclosure. A DEF written
from ``5_3_route.odb`` holds 176,393 of them, and one written after
``extract_parasitics`` in a scratch session on the same database holds
none (the global router's incremental start alone left them all). Run 6
never had this fault, because its sign-off read a copy of the routed
database. The rewritten wires also hold segments a few nanometres long,
which the DEF reader of the GDS stream drops, so that 12 of them are
missing from the GDS. Commit 00914f9 writes the database before the
extraction.

The clock slew miss lies on one leaf net of the gated clock of the
branch 1 histogram's write registers (``data_clock``). With the flow's
own extraction of the final database, that leaf buffer drives 14 sinks
with a slew of 22 ps at its output and 81 ps at ``write_high[57]``, after
23.6 ps of wire. Run 7b, with the wires as routed, reads the same
figures, so the rewrite is not the cause. The leaf buffer stands at
(173.0, 11.3) µm and ``write_high[57]`` at (139.2, 8.6) µm, and the
leaf's 14 sinks spread over about 35 × 20 µm, so that the far sinks hang
on a long M2 and M3 wire. In run 6 the same register read 18.5 ps after
1.4 ps of wire. The tree builder's clustering of that gated leaf is the
likely cause. A limit on the leaf diameter, or a repair of the clock
nets after the tree, needs a rebuild from the clock tree.

The ``rtl`` check compares the final netlist with the RTL register by
register. ``equiv`` (final netlist against the synthesized one) and
``gatesim`` (every bench run on both netlists) passed on the same
netlist. Among the registers without a partner are bits of the new
masks, and ``group_after[1]`` always equals ``last_group[0]``, so
synthesis may have merged such pairs, which the check states that it
handles. Why 748 next states differ, in units that the RTL change did
not touch, was not found. Commit a7eb127 keeps the mask bits that are
constant or equal to ``last_group[0]`` out of the registers, so that no
pair is left to merge, with the same flops after synthesis. In a trial,
``signoff run --only rtl`` on the placed netlist of that RTL (the
continuous-integration placement, with ``files.odb`` pointed at it in a
scratch copy of the configuration) proved every register but the 836
compare points that rest on random cycles, as in run 6, and failed only
on the ``cfr:rtl`` row of the pending list, which then covers nothing.

::

   FAIL  rtl          7 of 8 items passed, 798 s
           fail pending/*: nothing fails under the pending row cfr:rtl: remove the row
           note: not a full proof: 836 of 40989 compare points rest on 20000 random cycles

Run 7b reruns the ECO stage and everything after it on run 7's routed
database at commit 00914f9, in a build folder of its own. Its sign-off
reads the pending list of commit 71012b5.

Run 7b
======

Run 7b copied run 7's build folder up to the routed database, and ran
``make signoff RECORD=1`` from commit 00914f9 (pending list of 71012b5).
The content stamps took it straight to the ECO stage. The ECO made the
same nine swaps with the same figures, and ``5_4_eco.odb`` kept every
patch shape. The sign-off read SIGNOFF OPEN: 26 checks passed, among
them ``routing``, ``drc`` and ``lvs``, and ``clocks`` and ``rtl`` stayed
open under their pending rows with the figures of run 7. Every own check
passed, and the run renewed ``runs/signoff.csv`` with the same figures.

::

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  clocks       8 of 10 items passed
   SIGNOFF OPEN cfr (not signed off): 26 passed; open: rtl, clocks

.. table:: Sign-off of run 7 against run 7b

   ============  ==============================  ==============
   Check         Run 7                           Run 7b
   ============  ==============================  ==============
   routing       FAIL, 16 of 21 items            PASS
   drc           FAIL, 18,520 V1 enclosures      PASS
   lvs           FAIL, 12 wires not in the GDS   PASS
   clocks        FAIL, slew 89.4 ps at TT        OPEN, same
   rtl           FAIL, 748 registers             OPEN, same
   slack         PASS, +7.3 ps, +5.8 ps          PASS, same
   ============  ==============================  ==============

What was not run: the release run (``signoff run --release``), since two
checks are open, and a rebuild with the RTL of commit a7eb127 or with a
fix of the wide clock leaf.
