.. ------------------------------------------------------------------
.. run14_revision1.rst : release 1.1 rebuilt and revision 1 ECO
.. ------------------------------------------------------------------

==================================================
Run 14: release 1.1 rebuilt and the revision 1 ECO
==================================================

Run 14 rebuilt release 1.1 from an empty build folder on a machine whose
build cache had been emptied, and then built revision 1 (READ_CLEAR and
the IDENT revision field) as an ECO on its final database. It was not one
``make signoff`` at one commit. The release 1.1 stages ran with ``make gds
report`` at commit 9cb7e4a, whose flow inputs are those of release 1.1.
The revision 1 ECO was written and tried while they ran. The release
1.1 sign-off ran from ``make signoff RECORD=1 SIGNOFF_JOBS=14`` at commit
810a1ff, and the revision 1 sign-off from ``make signoff-rev1 RECORD=1
SIGNOFF_JOBS=14`` at commit ba2784a, after the last ECO try. Every
release 1.1 stage kept its content stamp throughout, so both read the
databases of the rebuild. Nothing
else ran on the machine during the routes.

.. table:: Stage times of release 1.1, runs 13 and 14

   =====================================  ==========  ==========  ============
   Stage                                  Run 13      Run 14      Peak memory
   =====================================  ==========  ==========  ============
   Synthesis                              6.5 min     3.1 min     0.5 GB
   Floorplan, pins, power grid, scan      3.3 min     1.5 min     1.6 GB
   Global placement                       2.7 min     1.4 min     1.5 GB
   Repair at placement                    32.1 min    16.8 min    1.5 GB
   Detailed placement                     2.7 min     1.5 min     2.2 GB
   Clock tree and repair                  25.0 min    19.6 min    2.3 GB
   Global route and repair                21.7 min    12.4 min    3.5 GB
   Fillers and detailed route             73.3 min    38.0 min    34.4 GB
   ECO, both sessions                     15.7 min    8.1 min     5.0 GB
   ECO route                              52.0 min    23.0 min    36.3 GB
   Final database, GDS, reports           6.2 min     3.0 min     3.2 GB
   =====================================  ==========  ==========  ============

The rebuild took 2 hours 12 minutes to the report stage. Why run 14 ran
about twice as fast as run 13 on the same inputs was not looked into.

1 Release 1.1
=============

The ECO route read the lines of runs 11 to 13, and the final database
had the same MD5 as the ECO route's (11fa6351…). The sign-off command
read SIGNOFF PASS for release 1.1 with 28 checks passed and 6 with nothing
to judge, and the record run left ``runs/signoff.csv`` unchanged:

::

   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.006124 hold_slack_ns=0.003329 ... power_mw=107.56

The mutation check caught 27 of 30 and 18 of 20 mutants, with 2 and 3
proved equivalent, as in run 11. The power check gives 1.32 mW of
leakage in the 107.6 mW at TT.

Seven own checks passed in the run: scan_sim (16 chains, 331 s), reset_sim,
size, floorplan, clock_tree and latency. liberty_models and the new
handoff_sdc failed without running, because the sign-off rule wrote the
views' exit status as ``$$?``, the shell's process number followed by a
question mark, which the checks read as a failed view. The rule was
fixed (commit 69ca389), and both checks were then run by hand on the
same views with the commands of ``flow/signoff.sh``, and passed:

::

   Corner SS: 204 ports, 0 outside 10 ps, largest difference setup 5.5 ps (scan_in[13]), hold 6.3 ps (tx0_in_valid)
   Corner TT: 204 ports, 0 outside 10 ps, largest difference setup 2.1 ps (scan_in[13]), hold 2.6 ps (tx0_in_valid)
   Corner FF: 204 ports, 0 outside 10 ps, largest difference setup 1.4 ps (scan_in[14]), hold 1.7 ps (tx0_in_valid)
   handoff_sdc: PASS (func and shift, 204 ports, largest difference 0.0 ps)

2 Revision 1 ECO
================

The revision 1 gates (``eco/rev1_logic.v``) are mapped alone by Yosys and
built into release 1.1's final database by ``flow/rev1_eco.tcl``. Each
gate input is a register's QN or the net on a register's D pin, found by
the register names, which match the RTL's. Six tries were needed. The
cause and fix of each are listed below.

.. table:: Revision 1 ECO tries

   ===  ===================================  ================================================
   Try  Stopped by                           Fix
   ===  ===================================  ================================================
   1    EST-0104 in repair_design, after a   start timing from the extraction alone, new nets
        second global-route estimate on top  estimated from the placement with the fitted RC
        of the SPEF
   2    DPL-0033: fillers that were put      fillers placed again by the release 1.1 command,
        back were overlapped by new ones,    whose names follow row and site
        since filler_placement ignores them
   3    DRT-1231 after 20 minutes, on the    wires of the signal nets of every cell beside a
        scan enable of a flip-flop beside a  new gate taken off as well, and a retry on any
        new gate                             pin still without access
   4    routed clean in 21 minutes, but the  last stage of the two low counter bits written
        extraction read −34.3 ps (TNS        as cells that the late old next state passes
        −98.6 ps) on PEAKS[1] of branch 1,   once or twice (a Yosys miter proved the new block
        where ABC had put the old next       equal to the old one), clock nets of neighbours
        state through OA21, OR5, OR4, XNOR2  keep their wires
   5    stopped by hand when its repair      counter bits under 60 ps at D (30 ps before) take
        read −1.7 ps on SAMPLES_CLIPPED[31]  the clear through the reset input of their D gate
        with a gate at D
   6    routed clean, −5.9 ps extracted on   SLVT swaps on the routed database
        COUNT_HIGH[31] and then −3.9 ps on   (``flow/rev1_swap.tcl``): two new AND2 gates and
        branch 1's reset tree, whose         branch 1's reset register, +2.5 ps, no wire
        register now also drives the clear   changed
   ===  ===================================  ================================================

The placement estimate of try 4 read +113.9 ps on its failing path, with
0.5 fF on each new net, where the extraction found 1.6 to 9.0 fF, and the
reset register's output net, rerouted as a neighbour, went from 3.3 fF to
8.1 fF. The repair before the route therefore does not see such misses,
and the routed database is judged by the extraction of the swap stage.
The last route (try 6) reached 0 violations in five iterations in 22
minutes at 37.5 GB. Five counter bits took the clear at their reset, and
the whole stage placed 468 cells.

::

   rev1_eco: 5 counter bits take the clear at their reset
   rev1_eco: 468 new cells, 117481 fillers as before, 612 removed, 470 new
   rev1_eco: 819 nets rerouted
   rev1_eco: 907 nets of neighbouring cells routed again
   rev1_eco: detailed route left 0 violations
   rev1_swap: before, setup -5.9 ps, hold 1.9 ps
   rev1_swap: round 0, 3 swaps, setup 2.5 ps, hold 1.9 ps

3 Revision 1 sign-off
=====================

The sign-off command read SIGNOFF FAIL for revision 1 with 28 checks
passed: equiv proved the final netlist against revision 1's own
synthesis, and slack, electrical, ir, drc, lvs, gatesim, mutants and the
goals passed. The one failure was frozen, whose item read ``1
frozen.except names that match no change: FILLER_*``: the check does not
count fillers, so the except entry that had been written for them
matched nothing. The entry was removed, and ``signoff run
signoff/cfr_rev1.toml --only frozen,goals`` then read ``PASS frozen 6 of
6 items passed`` (0 changes in ports, pins, pin_order, outline, placement
and clock_tree). Of the goals, that partial run could judge only
cells_moved (0, at most 0) and cells_added (468, at most 1,000), which
passed. The whole run had passed every goal, the latency of 53 clocks
among them. Every own check of ``flow/signoff.sh`` passed on the revision 1
database: scan_sim, reset_sim (revision 1 patch), size, floorplan,
clock_tree, latency, liberty_models and handoff_sdc.

.. table:: Revision 1 against release 1.1

   ================================  ==================  ==================
   Figure                            Release 1.1         Revision 1
   ================================  ==================  ==================
   Setup at SS, func                 +6.1 ps             +2.5 ps
   Hold at FF, TT, SS                +3.3, +9.0, +16.8   +1.9, +8.5, +15.1
   Clock skew (sign-off), slew TT    31.9 ps, 26.3 ps    33.6 ps, 26.3 ps
   Insertion, skew at SS (own)       289.2 ps, 47.5 ps   293.5 ps, 47.7 ps
   IR drop at TT, VDD                1.04%               1.04%
   Power at TT, leakage              107.6 mW, 1.32 mW   107.6 mW, 1.32 mW
   Routed cells, SLVT share          106,516, 10.4%      106,984, 10.4%
   Synthesised cells                 97,821              98,178
   Latency                           53 clocks           53 clocks
   Mutants caught                    27/30, 18/20        27/30, 18/20
   ================================  ==================  ==================

The frozen figures were cells_added 468, cells_removed 0, cells_resized 1
(branch 1's reset register, swapped to SLVT in place), cells_moved 0 and
nets_rerouted 1,732. The LEF of revision 1 differs from release 1.1's only
in the threshold-implant obstructions (LVT, RVT and SLVT layers), which
follow the new and swapped cells. Its pins, metal obstructions and size
are the same, and the pin-order files are identical.

4 Open
======

No whole ``make signoff`` at one commit has read SIGNOFF PASS for both
levels yet. The release 1.1 stages ran at an earlier commit than the
sign-offs, the revision 1 sign-off failed on the except entry, and no
release run of revision 1 was made.
