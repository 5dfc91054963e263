.. ------------------------------------------------------------------
.. run11_confirmation.rst : clean rebuild with both ECO stages
.. ------------------------------------------------------------------

=============================================
Run 11: clean rebuild with both ECO stages
=============================================

Run 11 rebuilt the macro with one ``make signoff RECORD=1
SIGNOFF_JOBS=14`` in a fresh clone of commit 1677a3c, with an empty
build folder and an empty HOME, started at the beginning of a session.
It is the first clean rebuild that runs the buffer ECO stage with its
incremental route inside ``make signoff``. Every stage ran at the
thread counts of ``flow/settings.tcl`` (8, detailed route 12). The run
took 4 hours 54 minutes to the end of the sign-off, and the command
returned 0.

Other jobs shared the machine for part of the run, none of them beside
the detailed route or the ECO route: the ECO stages of commit cbde166 on
a copy of run 9's routed database (section 3), one session at 8 threads
for 15 minutes beside synthesis through the repair at placement, and
then two at 8 threads for 15 minutes beside that repair; two global routes of run 9's swapped database at 4
threads, about one minute each (section 4); and a trial of the
continuous-integration run at commit cbde166, 24 minutes beside the
repair at placement and the clock tree.

.. table:: Stage times of runs 9 and 11

   =====================================  ==========  ==========  ============
   Stage                                  Run 9       Run 11      Peak memory
   =====================================  ==========  ==========  ============
   Synthesis                              8.7 min     7.2 min     0.5 GB
   Floorplan, pins, power grid, scan      3.6 min     2.9 min     1.6 GB
   Global placement                       4.2 min     3.0 min     1.5 GB
   Repair at placement                    36.9 min    34.2 min    1.5 GB
   Detailed placement                     2.6 min     2.8 min     2.2 GB
   Clock tree and repair                  42.3 min    36.8 min    2.3 GB
   Global route and repair                33.0 min    25.6 min    3.5 GB
   Fillers and detailed route             111.6 min   95.0 min    34.2 GB
   ECO, both sessions                     13.1 min    12.1 min    3.9 GB
   ECO route                              (none)      42.5 min    35.9 GB
   Final database, GDS, reports           5.6 min     6.0 min     3.1 GB
   Views, beside the sign-off             12.4 min    13.3 min    1.9 GB
   Sign-off and own checks, 14 jobs       30.5 min    25.5 min
   =====================================  ==========  ==========  ============

Why most stages took less time than in run 9 was not looked into; the
databases are the same (section 1).

1 The same databases
====================

Every database of run 11 was compared byte for byte (MD5) with run 9's,
up to ``5_4_eco``, and with run 10b's from ``5_5_eco_route`` on. All
are identical: ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
``4_1_scan.odb``, ``4_2_gplace.odb``, ``4_3_repair.odb``,
``4_place.odb``, ``5_cts.odb``, ``5_2_groute.odb``, ``5_3_route.odb``,
the ten threshold swaps of ``eco/swaps.txt``, ``5_4_eco.odb`` and
``5_5_eco_route.odb``. The ECO route made the repair of run 10b and took
the same four router iterations:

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

2 Sign-off
==========

The sign-off command read SIGNOFF PASS with 28 checks passed and six
with nothing to judge, and all eight own checks passed. Every figure of
its report equals run 10b's except the time of the RTL simulation, so
``runs/signoff.csv`` came out unchanged.

::

   PASS  slack        36 of 36 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1406 s
   PASS  rtl          7 of 7 items passed, 1507 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff          PASS
   scan_sim         PASS
   reset_sim        PASS
   size             PASS
   floorplan        PASS
   clock_tree       PASS
   latency          PASS
   liberty_models   PASS
   scan-sim: SCAN PASS: 16 chains, longest 844 flops, 1752 shift cycles (compile 15 s, simulation 535 s)

.. table:: Sign-off figures of run 11

   ==========================  ==================================
   Figure                      Run 11 (equal to run 10b)
   ==========================  ==================================
   Setup at SS, func / shift   +6.1 ps / +4.17 ns
   Hold at FF, TT, SS          +3.3, +9.0, +16.8 ps
   Clock slew at TT            26.3 ps
   Clock skew at SS            31.9 ps
   Mean clock arrival at SS    239.6 ps
   Power at TT                 107.6 mW
   IR drop, VDD                1.04% (7.3 mV)
   Routed cells, SLVT share    106,516, 10.4%
   Cell area                   14,285.2 µm²
   Wire length                 484,763 µm, 0 router violations
   Mutants caught              90.0% of all, 90.0% of control
   Liberty views, largest      5.5 / 6.3 ps (SS), 2.1 / 2.6 ps (TT),
   difference setup / hold     1.4 / 1.7 ps (FF)
   ==========================  ==================================

Release run
-----------

``make signoff RELEASE=1 SIGNOFF_JOBS=14`` then ran in the same clone
and build folder, in a run of its own after the record, with the record
of commit 1677a3c (run 10b's figures, which run 11 repeated). The
stamps held every database, so only the views and ``flow/signoff.sh``
ran, in 28.4 minutes. The sign-off command read SIGNOFF PASS with 29
checks passed, among them ``record`` with 17 of 17 figures as recorded,
and all eight own checks passed (scan shift 581 s). This is release 1.1,
commit 1677a3c.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Hold at TT in the ECO stages
==============================

The ECO stages repaired hold with SS and FF loaded, while the sign-off
reads hold at TT as well. Commit cbde166 has them load TT too:
``flow/setup.tcl`` defines the corners of ``::cfr_corners``, SS and FF
unless a stage sets it, and the three ECO scripts set SS, TT and FF and
write and read a SPEF for each. The other stages are unchanged.

The change was tried on run 9's routed database (identical to run 11's)
in a folder of its own, at 8 threads. ``flow/eco.tcl`` and
``flow/eco_apply.tcl`` found the same ten swaps and wrote a
``5_4_eco.odb`` identical to run 9's. ``flow/eco_route.tcl`` was then
read up to the end of its repair, in one session with TT and one
without, and both made the same four changes at the same places:

::

   repair_only: added rebuffer5922 BUFx6f_ASAP7_75t_L 141102 113130
   repair_only: added u_branch0/u_histogram/rebuffer5920 BUFx3_ASAP7_75t_L 173556 119340
   repair_only: added u_branch0/u_histogram/rebuffer5921 BUFx2_ASAP7_75t_L 150174 114750
   repair_only: changed u_branch0/u_histogram/_16595_ INVx5_ASAP7_75t_SL 181440 119340

Hold at TT is +9.0 ps, between FF and SS, so no TT path fell under the
3 ps target of the threshold stage or the hold margin of the buffer
stage. The route after the repair was not run with TT loaded, and no
clean rebuild has been run at commit cbde166 or later. The repair with
TT took 15 minutes against 12 without it, on the shared machine.

4 GRT-0116
==========

GRT-0116, the stop of the first ECO script of run 5, is OpenROAD's
message for a global route that ends with overflow ("Global routing
finished with congestion"). A global route of the platform's small
example design (gcd) with a layer adjustment of 0.97 stopped with it,
after GRT-0704 had advised 0.71. On run 9's swapped database, a global
route with the router's own layers and capacity, as an ECO script that
sets neither would run it, routed no net: nets that have wires are
skipped, so it cannot overflow. A global route that overflows there
needs nets without wires, such as the nets whose wires an ECO takes off.
The ECO route of the flow ends its incremental global route without the
message on the same database (runs 10a, 10b and 11). What the first
script did to overflow was not found, since it was not kept.
