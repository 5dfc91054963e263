.. ------------------------------------------------------------------
.. run15_release12.rst : one make signoff of both levels, release 1.2
.. ------------------------------------------------------------------

===================================================
Run 15: release 1.1 and revision 1 from one command
===================================================

Run 15 built release 1.1 and revision 1 with one ``make signoff RECORD=1
SIGNOFF_JOBS=14`` at commit 68e43ea. It ran in a clean clone with an
empty build folder (a link to a new folder under ``/var/cache``) and an
empty HOME, and took 3 hours 0 minutes (10,807 s, 04:10 to 07:11). Both
sign-offs read SIGNOFF PASS, every own check passed on both, and the
record left ``runs/signoff.csv`` unchanged. The continuous-integration run
of the same commit was the only other job on the machine, during
synthesis and the placement repair.
The release run of revision 1 then read SIGNOFF PASS on the same build
folder, and release 1.2 is commit 68e43ea.

.. table:: Stage times, run 15

   =====================================  ==========  ============
   Stage                                  Time        Peak memory
   =====================================  ==========  ============
   Synthesis                              4.3 min     0.5 GB
   Floorplan, pins, power grid, scan      1.7 min     1.6 GB
   Global placement                       1.5 min     1.5 GB
   Repair at placement                    17.0 min    1.5 GB
   Detailed placement                     1.5 min     2.2 GB
   Clock tree and repair                  15.2 min    2.3 GB
   Global route and repair                11.9 min    3.5 GB
   Fillers and detailed route             37.4 min    34.5 GB
   ECO, both sessions                     7.7 min     5.0 GB
   ECO route                              23.3 min    37.0 GB
   Final database, GDS, reports           3.2 min     3.1 GB
   Revision 1 ECO (gates, route)          23.5 min    37.8 GB
   Revision 1 synthesis                   4.3 min     0.5 GB
   Revision 1 swap, final, GDS, report    7.7 min     2.9 GB
   =====================================  ==========  ============

Release 1.1 had its final database 2 hours 2 minutes after the start
(06:13) and its reports at about 06:16. The revision 1 route ran alone and ended
at 06:39. The release 1.1 sign-off and its views then ran beside revision
1's synthesis, swap, GDS and report, and ended at 06:55. The revision 1
sign-off ended at 07:11.

1 Release 1.1
=============

The ECO route read the lines of runs 11 to 14, the same four router
iterations among them, and the report stage wrote the same four reports
as run 14, byte for byte:

::

   eco_route: 3 cells added, 1 resized, 0 moved
   eco_route: 8 nets touched
   eco_route: detailed route left 0 violations
   eco_route: routed and extracted, setup 6.1 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses

Run 14's build folder was still on the machine, so the databases were
compared byte for byte (MD5). Those up to ``4_place.odb`` are identical.
From ``5_cts.odb`` on, the files differ in a few bytes at the same
length: 218 in ``5_cts.odb``, 194 in ``5_2_groute.odb``, ``5_3_route.odb``
and ``6_final.odb``,
and the clock-tree logs are identical. The DEF written by
OpenROAD from each of ``5_cts.odb``, ``6_final.odb`` and revision 1's
``6_final.odb`` is identical to run 14's. The differences therefore lie
in the database's internal tables and not in the layout. Their cause
was not looked into. The GDS files differ as well. They were not
compared beyond their MD5.

::

   SIGNOFF PASS cfr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.006124 hold_slack_ns=0.003329 ... power_mw=107.56

The lock check had nothing to compare in the clone, whose folder has no
lock beside it. ``signoff lock`` in the working checkout, at the same
commit, read LOCK PASS (0 of 22 locked files missing or changed, 0
pending rows). The mutation check caught 27 of 30 and 18 of 20, with 2
and 3 proved equivalent, as in runs 11 and 14.

2 Revision 1
============

The revision 1 ECO made the lines of run 14's last try, and the swap stage
the same three SLVT swaps:

::

   rev1_eco: 5 counter bits take the clear at their reset
   rev1_eco: 483 gates added, 307 D pins moved onto them
   rev1_eco: 19 unused gates swept, 468 gates remain
   rev1_eco: 468 new cells, 117481 fillers as before, 612 removed, 470 new
   rev1_eco: 819 nets rerouted
   rev1_eco: 907 nets of neighbouring cells routed again
   rev1_eco: detailed route left 0 violations
   rev1_swap: before, setup -5.9 ps, hold 1.9 ps
   rev1_swap: round 0, 3 swaps, setup 2.5 ps, hold 1.9 ps

::

   SIGNOFF PASS cfr_rev1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.00252 hold_slack_ns=0.00188 ... latency_clocks=53

The frozen check passed 6 of 6 items (0 changes in ports, pins, pin
order, outline, placement and clock tree), with cells_added 468,
cells_removed 0, cells_resized 1 (branch 1's reset register), cells_moved
0 and nets_rerouted 1,732. The goals passed 10 of 10. The mutation check
on the revision 1 RTL caught 27 of 30 (2 more proved equivalent) and 18 of
20 (2 more proved equivalent), with the five survivors of release 1.1.

.. table:: Sign-off figures, run 15

   ================================  ==================  ==================
   Figure                            Release 1.1         Revision 1
   ================================  ==================  ==================
   Setup at SS, func                 +6.1 ps             +2.5 ps
   Setup at SS, shift                +4.17 ns            +4.16 ns
   Hold at FF, TT, SS                +3.3, +9.0, +16.8   +1.9, +8.5, +15.1
   Clock mean arrival at SS          239.6 ps            242.0 ps
   Clock skew (sign-off), slew TT    31.9 ps, 26.3 ps    33.6 ps, 26.3 ps
   Insertion, skew at SS (own)       289.2 ps, 47.5 ps   293.5 ps, 47.7 ps
   IR drop at TT, VDD                1.04%               1.04%
   Power at TT, leakage in it        107.6 mW, 1.32 mW   107.6 mW, 1.32 mW
   Leakage without activity, TT, SS  1.28 mW, 2.91 mW    1.28 mW, 2.91 mW
   Routed cells                      106,516             106,984
   Synthesised cells                 97,821              98,178
   Latency                           53 clocks           53 clocks
   Mutants caught                    27/30, 18/20        27/30, 18/20
   ================================  ==================  ==================

The leakage without activity was read by ``flow/report_leakage.tcl`` on
both final databases after the run (2.905 and 2.910 mW at SS). The SS
figure is an estimate: the SRAM views are typical only.

3 Own checks
============

Every own check of ``flow/signoff.sh`` passed on both levels:

.. table:: Own checks, run 15

   ===============  ===============================  ===============================
   Check            Release 1.1                      Revision 1
   ===============  ===============================  ===============================
   scan_sim         16 chains, longest 844 flops,    the same, 351 s
                    1,752 shift cycles, 390 s
   reset_sim        26 registers, 2 histograms       the same, with the revision 1
                                                     patch
   size             utilization 0.623                utilization 0.624
   floorplan        all targets met                  all targets met
   clock_tree       289.2 ps, 47.5 ps at SS          293.5 ps, 47.7 ps at SS
   latency          53 to 53 clocks                  53 to 53 clocks
   liberty_models   0 of 204 ports outside 10 ps     0 of 204 ports outside 10 ps
                    at SS, TT, FF                    at SS, TT, FF
   handoff_sdc      func and shift, 0.0 ps apart     func and shift, 0.0 ps apart
   ===============  ===============================  ===============================

4 Release run and hand-off
==========================

``signoff run signoff/cfr_rev1.toml --release -j 14`` ran in the working
checkout at commit 68e43ea, with its build folder linked to run 15's, in
16 minutes (07:12 to 07:28). It read the locked files and compared 18 figures with the
record:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 307 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfr_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks were not run again for it: they ran in the record run on
the same databases. Release 1.1 was not run again with the release bars
(its release run is run 11's).

The LEF views of the two levels were compared by section. The header
(class, origin, size) and all 2,122 pin lines are identical. Of the
obstructions, only rectangles on the threshold-implant layers (LVTN,
LVTP, RVTN, RVTP, SLVTN and SLVTP) differ: 81 lines of release 1.1 and
96 of revision 1, which follow the new and swapped cells. No metal
obstruction differs. The pin-order files ``cfr_pins.txt`` are identical.

The picture ``runs/rev1_gates.png`` (``make rev1-picture``, after the
run, at commit f429311 on the same databases) shows the 468 new cells
over release 1.1's units.

5 Not done
==========

The hand-off views of release 1.1 in this run's build folder were
written by the record run and not read again after it. The noted items
of run 14 stand: the pre-route estimate of new nets, the internal pin
that the hand-off SDC names, the unreached high half and wrap of the
shared counters, and the five surviving mutants.
