.. ------------------------------------------------------------------
.. run12_confirmation.rst : clean rebuild with TT in the ECO stages
.. ------------------------------------------------------------------

=================================================
Run 12: clean rebuild with TT in the ECO stages
=================================================

Run 12 rebuilt the macro with one ``make signoff RECORD=1
SIGNOFF_JOBS=14`` in a fresh clone of commit c848e8c, with an empty
build folder and an empty HOME, started at the beginning of a session.
It is the first clean rebuild with commit cbde166, which has the three
ECO scripts load SS, TT and FF and write and read a SPEF for each. Every
stage ran at the thread counts of ``flow/settings.tcl`` (8, detailed
route 12). The machine was shut down 4 hours 55 minutes into the run,
while the ECO route's extraction gate ran on the routed ECO database.
The final database, the GDS, the views and the sign-off were not made,
and the run has no verdict. Run 13 repeated the whole run from a clean
clone of commit c942154, whose changes since c848e8c are documentation
and the ``make docs`` check only.

Other jobs shared the machine for part of the run, none of them beside
the detailed route or the ECO route: two sessions at 2 threads, 12
minutes each, beside the repair at placement, after two that stopped on
a script error within 5 minutes (section 3),
and a trial of the continuous-integration run at commit c942154, 24
minutes beside the repair at placement.

.. table:: Stage times of runs 11 and 12

   =====================================  ==========  ==========  ============
   Stage                                  Run 11      Run 12      Peak memory
   =====================================  ==========  ==========  ============
   Synthesis                              7.2 min     6.9 min     0.5 GB
   Floorplan, pins, power grid, scan      2.9 min     3.4 min     1.6 GB
   Global placement                       3.0 min     3.2 min     1.5 GB
   Repair at placement                    34.2 min    34.5 min    1.5 GB
   Detailed placement                     2.8 min     2.4 min     2.1 GB
   Clock tree and repair                  36.8 min    36.4 min    2.3 GB
   Global route and repair                25.6 min    27.5 min    3.5 GB
   Fillers and detailed route             95.0 min    111.6 min   34.3 GB
   ECO, both sessions                     12.1 min    20.8 min    5.0 GB
   ECO route                              42.5 min    stopped ¹   n/a
   Final database, GDS, reports           6.0 min     not run     n/a
   Views, beside the sign-off             13.3 min    not run     n/a
   Sign-off and own checks, 14 jobs       25.5 min    not run     n/a
   =====================================  ==========  ==========  ============

¹ The route and ``5_5_eco_route.odb`` were done; the stage stopped in
its extraction gate when the machine was shut down.

The threshold stage took 8.6 minutes longer than in run 11: it extracts
and writes a SPEF for three corners where it wrote two, and reads them
in both of its sessions. The detailed route took as long as run 9's
(111.6 minutes) on the same input, and 16.6 minutes longer than run
11's; why run 11's was faster was not looked into.

1 The same databases
====================

Every database of run 12 was compared byte for byte (MD5) with run
11's: ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``,
``4_1_scan.odb``, ``4_2_gplace.odb``, ``4_3_repair.odb``,
``4_place.odb``, ``5_cts.odb``, ``5_2_groute.odb``, ``5_3_route.odb``,
the ten threshold swaps of ``eco/swaps.txt``, ``5_4_eco.odb``,
``5_5_eco_route.odb``. All are identical. With TT loaded,
the threshold stage found the same ten swaps, and the ECO route made the
same repair as in run 11, routed it in the same four router iterations
and passed it on:

::

   eco_route: after the swaps, setup 0.7 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: after repair, before routing, setup 4.0 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: 3 cells added, 1 resized, 0 moved
   eco_route: 8 nets touched
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The hold figure of these lines is the worst over the three corners, FF's.
So the TT loading of the ECO stages, tried on run 9's database up to the
end of the repair in run 11's record (section 3), has now been through a
``make signoff`` up to and including the route after the repair, and
changed no database.

2 Sign-off
==========

None: the run stopped before the final database. Run 13 is the sign-off
of the flow with TT in the ECO stages.

3 GRT-0116
==========

The stop of the first ECO script of run 5 was looked at again on run 9's
swapped database (identical to run 12's), in a folder of its own at 2
threads. A copy of ``flow/eco_route.tcl``, loading SS and FF, ran up to
the end of its incremental global route in two sessions: one with the
flow's ``set_routing_layers`` and ``set_global_routing_layer_adjustment``
and one without them. Both made the repair of run 12, and both ended the
incremental global route with the same report: 2 nets rerouted, a demand
of 81 on the whole die and no overflow.

::

   [INFO GRT-0009] rerouting 2 nets.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M1                   0             0            0.00%             0 /  0 /  0
   M2              204474             6            0.00%             0 /  0 /  0
   M3              401067             6            0.00%             0 /  0 /  0
   M4              414670            28            0.01%             0 /  0 /  0
   M5              590554             1            0.00%             0 /  0 /  0
   M6              389781            40            0.01%             0 /  0 /  0
   M7               77700             0            0.00%             0 /  0 /  0
   Total          2078246            81            0.00%             0 /  0 /  0

The database carries the routing layers and their capacity: read back,
``5_4_eco.odb`` gives M2 and M7 as the lowest and highest routing layers
and an adjustment of 0.25 on M2 to M7, the global-route stage's
settings. A script that sets neither therefore routes with the flow's,
and commit 0857ae5, which added them to the ECO script, changed nothing
for a database read from disk. The global router counts the wires of the
detailed route as no demand, so the nets that an ECO reroutes meet an
empty grid. Neither missing layer settings nor the nets of an ECO of
this size can make the global route of this macro overflow. What the
first script did to overflow is still not found, since it was not kept.
