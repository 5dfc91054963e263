.. ------------------------------------------------------------------
.. run13_confirmation.rst : clean rebuild with TT in the ECO stages
.. ------------------------------------------------------------------

=================================================
Run 13: clean rebuild with TT in the ECO stages
=================================================

Run 13 rebuilt the macro with one ``make signoff RECORD=1
SIGNOFF_JOBS=14`` in a fresh clone of commit c942154, with an empty
build folder and an empty HOME, started at the beginning of a session on
a machine whose build cache had been emptied. It repeats run 12, which
stopped in the ECO route, and is the first whole ``make signoff`` with
the ECO stages of commit cbde166, which load SS, TT and FF and write and
read a SPEF for each. Commit c942154 differs from run 12's c848e8c only
in documents and the ``make docs`` check. Every stage ran at the thread
counts of ``flow/settings.tcl`` (8, detailed route 12), and no other job
ran on the machine beside it. The run took 4 hours 30 minutes (16,189 s) to the end of the
sign-off, and the command returned 0.

.. table:: Stage times of runs 11, 12 and 13

   =====================================  ==========  ==========  ==========  ============
   Stage                                  Run 11      Run 12      Run 13      Peak memory
   =====================================  ==========  ==========  ==========  ============
   Synthesis                              7.2 min     6.9 min     6.5 min     0.5 GB
   Floorplan, pins, power grid, scan      2.9 min     3.4 min     3.3 min     1.6 GB
   Global placement                       3.0 min     3.2 min     2.7 min     1.5 GB
   Repair at placement                    34.2 min    34.5 min    32.1 min    1.5 GB
   Detailed placement                     2.8 min     2.4 min     2.7 min     2.2 GB
   Clock tree and repair                  36.8 min    36.4 min    25.0 min    2.3 GB
   Global route and repair                25.6 min    27.5 min    21.7 min    3.5 GB
   Fillers and detailed route             95.0 min    111.6 min   73.3 min    34.4 GB
   ECO, both sessions                     12.1 min    20.8 min    15.7 min    5.0 GB
   ECO route                              42.5 min    stopped     52.0 min    37.2 GB
   Final database, GDS, reports           6.0 min     not run     6.2 min     3.1 GB
   Views, beside the sign-off             13.3 min    not run     17.1 min    1.8 GB
   Sign-off and own checks, 14 jobs       25.5 min    not run     28.2 min
   =====================================  ==========  ==========  ==========  ============

Run 13 ran alone on the machine. Why its clock tree, global route and
detailed route took a quarter to a third less time than run 12's was not
looked into.

1 The same results
==================

The databases of runs 11 and 12 were no longer on the machine, so run
13's could not be compared with them byte for byte. Its stage reports
were compared instead. The ECO route read the lines of runs 11 and 12:

::

   eco_route: after the swaps, setup 0.7 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: after repair, before routing, setup 4.0 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: 3 cells added, 1 resized, 0 moved
   eco_route: 8 nets touched
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: routed and extracted, setup 6.1 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: the routed ECO is passed on

The threshold stage read 0.7 ps of setup and 3.3 ps of hold before its
swaps, as in runs 9 to 12, and the detailed route left 484,757 µm of
wire.

2 Sign-off
==========

The sign-off command read SIGNOFF PASS with 28 checks passed and six
with nothing to judge, and all eight own checks passed. The record run
rewrote ``runs/signoff.csv`` and it came out unchanged, so every figure
of the record equals run 11's: setup +6.1 ps at SS, hold +3.3, +9.0 and
+16.8 ps at FF, TT and SS, clock slew 26.3 ps, skew 31.9 ps, 107.6 mW,
IR drop 1.04%, 106,516 routed cells. The ECO stages with TT loaded
therefore pass the whole sign-off at commit c942154.

::

   PASS  slack        36 of 36 items passed, 663 s
   PASS  lvs          7 of 7 items passed, 746 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  routing      6 of 6 items passed, 1373 s
   PASS  rtl          7 of 7 items passed, 1609 s
   PASS  ir           2 of 2 items passed, 1694 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff          PASS
   scan_sim         PASS
   reset_sim        PASS
   size             PASS
   floorplan        PASS
   clock_tree       PASS
   latency          PASS
   liberty_models   PASS
   scan-sim: SCAN PASS: 16 chains, longest 844 flops, 1752 shift cycles (compile 23 s, simulation 816 s)

No release run was made on run 13's database; release 1.1 stays commit
1677a3c.
