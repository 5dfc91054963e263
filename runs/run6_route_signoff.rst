.. ------------------------------------------------------------------
.. run6_route_signoff.rst : rebuild with the new grid, ECO, sign-off
.. ------------------------------------------------------------------

===============================================
Run 6: rebuild with the new grid, ECO, sign-off
===============================================

Run 6 rebuilt cfr from synthesis in an empty build folder with the power
grid of ``run6_power_grid.rst``, repair margins taken from the gap that
run 5 measured, and the new ECO stage, and then ran ``make signoff
RECORD=1``. Synthesis through detailed routing ran with the flow scripts
of commit 4fcae4c, which no later commit changed before the ECO stage.
Fill, GDS, extraction, views and the sign-off ran at a04e7d5. All stages ran at 8 threads and detailed routing at 12.

.. table:: Stage times of run 6

   =====================================  ==========  ============
   Stage                                  Time        Peak memory
   =====================================  ==========  ============
   Synthesis                              7.6 min     0.5 GB
   Floorplan, pins, power grid, scan      3.4 min     1.6 GB
   Global placement                       4.4 min     1.5 GB
   Repair at placement                    31.9 min    1.4 GB
   Detailed placement                     3.4 min     2.2 GB
   Clock tree and repair                  12.0 min    2.2 GB
   Global route and repair                22.4 min    3.4 GB
   Fillers and detailed route             104.7 min   34.1 GB
   =====================================  ==========  ============

Global routing had no overflow (25.8% of the derated capacity in use, the
denser grid having taken 5.6% of it). Detailed routing went from 32,664
violations to 0 in eight iterations.

::

   [INFO DRT-0199]   Number of violations = 32664.
   [INFO DRT-0199]   Number of violations = 4111.
   [INFO DRT-0199]   Number of violations = 2929.
   [INFO DRT-0199]   Number of violations = 69.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Estimate against extraction
===========================

Repair aimed at 12% below the slew limit and 20 ps (setup) and 10 ps
(hold) past zero, the gap that run 5 had shown between global-route
parasitics and extraction. The table below gives the same netlist with
both parasitics: the global-route stage's estimate after its repair, and
the ECO stage's extraction of the routed database before its repair.

.. table:: Correlation, setup at SS with scan_en low, hold at FF and SS

   ==========================  ==============  =============  ======
   Run                         Global route    Extracted      Gap
   ==========================  ==============  =============  ======
   5, setup                    +2.3 ps         −19.0 ps ¹     21.3
   5, hold                     +5.0 ps         −1.3 ps ¹      6.3
   5, slew misses at 320 ps    0               54 ¹
   6, setup                    +19.0 ps        −17.5 ps       36.5
   6, hold                     +10.0 ps        +1.4 ps        8.6
   6, slew misses at 320 ps    0               0 ²
   ==========================  ==============  =============  ======

¹ Read by the sign-off. ² OpenROAD at SS and FF.

The slew margin removed the slew misses, but the setup gap grew from 21
to 36.5 ps, so a margin taken from the last run does not hold the worst
path. The RC that the estimate uses was not changed. The setup paths at
global route were arithmetic chains of about 20 stages in the gain
combiner, with slews under 55 ps and short wires, and the launch clock
arrived 36 ps after the capture clock. A timing-driven global placement,
which weights the wire length of critical nets, would not shorten them,
so it stays out of the flow, and routability-driven placement stays in
because global routing had no overflow with it.

ECO on the routed database
==========================

``flow/eco.tcl`` extracts the routed database, writes and reads back the
SPEF for SS and FF, and repairs on it. It took seven attempts in run 6,
each a stage run of its own on the same routed database.

.. table:: ECO attempts of run 6

   =======  ==============================================  ====================================================
   Attempt  Repair                                          Result
   =======  ==============================================  ====================================================
   1        slew, setup, hold with buffers, incremental     EST-0104 at repair_design: the script had estimated
            global and detailed route                       global-route parasitics before reading the SPEF
   2        as 1, without the estimate                      12 slew buffers, 6 hold buffers, 6 cells resized;
                                                            incremental global route clean; the detailed route
                                                            assigned tracks to all 750,000 wires again, over
                                                            the existing ones, and reached 1.9 million
                                                            violations and 40 GB in its first iteration; stopped
   3        threshold swaps only                            signal 11 in the global router's callback on the
                                                            first swap (the router was idle)
   4        as 3, global router started and ended around    15 cells swapped, setup −17.5 to +8.9 ps extracted;
            the swaps                                       ending the incremental route took the wires off
                                                            the swapped cells' nets, and the fill stage found
                                                            unrouted nets
   5        as 4, the incremental route not ended           15 cells swapped, +8.9 ps, but the stage's own
                                                            check found unrouted nets: repair updates the
                                                            global route of each swap as it goes and takes
                                                            the nets' wires off
   6        two sessions: ``flow/eco.tcl`` finds the swaps  15 cells swapped, setup −17.5 to +7.4 ps and hold
            and lists them, ``flow/eco_apply.tcl`` makes    +1.4 ps extracted, no net unrouted (a trial in a
            them with ``swapMaster`` on the routed          build folder of its own, after the sign-off below
            database                                        had started)
   7        as 6, and hold swaps at FF: the cell on each    15 setup and 4 hold swaps (four delay-line launch
            path under 3 ps with the most setup slack       flops, LVT to RVT), setup +7.4 ps, hold +1.4 to
            (at least 25 ps) goes to the next slower        +3.4 ps extracted at FF (a trial of commit d50bef5
            flavour                                         in a build folder of its own, 18 minutes)
   =======  ==============================================  ====================================================

The detailed route of attempt 2 read guides for every net, not only for
the 42 nets whose wires it had destroyed, and so routed the whole design
again on top of its wires. Keeping guides only for the touched nets is
the fix to try next. The GRT-0116 stop of the first ECO script of run 5
did not recur, and its cause was not found, since that script was not
kept.

::

   [INFO RSZ-0038] Inserted 12 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 24 cells new, resized or moved, 42 nets touched, 24 wires destroyed
   [INFO DRT-0184] Done with 442235 vertical wires in 7 frboxes and 307373 horizontal wires in 5 frboxes.
       Completing 60% with 1891979 violations.
       elapsed time = 00:11:03, memory = 39362.46 (MB).

The sign-off below was started before attempt 6 had run, on the routed
database without the ECO: ``5_4_eco.odb`` was a copy of ``5_3_route.odb``
and ``make -o build/flow/5_4_eco.odb signoff RECORD=1`` left it as it
was. Its setup figure is therefore the one before the ECO.

Sign-off
========

``signoff run`` (8 jobs, 32 minutes) read SIGNOFF FAIL: 25 checks
passed, ``slack`` was open, and ``ir`` and ``electrical`` failed only
because their pending rows had nothing left to cover. Those rows are
removed. The run renewed ``runs/signoff.csv``.

::

   OPEN  slack   setup/func/SS: -0.01749 ns, u_branch0/u_histogram/last_bin[3]$_SDFFE_PP1P_/QN to
                 u_branch0/u_histogram/take_amount[0]$_DFFE_PP_/D; 5 of 27281 endpoints miss, by 0.03263 ns in all
   PASS  drop/VDD  1.0429 % (at most 2), 7.3 mV at u_branch0/gen_engine[0].u_engine/u_ram/u_macro (69.041, 131.04)
   PASS  drop/VSS  1.0317 % (at most 2), 7.22 mV at u_branch1/gen_engine[0].u_engine/u_ram/u_macro (69.041, 4.344)
   PASS  slew/func/SS  0 pins over; worst u_branch0/u_histogram/_23347_/A1 0.3024 ns (at most 0.32)

.. table:: Run 5 against run 6, sign-off figures

   ================================  ===================  ===================
   Figure                            Run 5                Run 6
   ================================  ===================  ===================
   Setup at SS, func                 −19.0 ps, 18 ends    −17.5 ps, 5 ends
   Hold, worst corner                −1.3 ps (FF)         +1.4 ps (FF)
   Slew misses at 320 ps             54, worst 354 ps     0, worst 302 ps
   Static drop VDD, VSS              4.69%, 3.01%         1.04%, 1.03%
   Clock mean arrival, skew          240.6 ps, 46.5 ps    240.1 ps, 48.2 ps
   Power at TT, workload             108.1 mW             108.3 mW
   Wire length                       n/a                  480,024 µm
   ================================  ===================  ===================

The flow's own report read an insertion delay of 291.7 ps and a skew of
59.2 ps at SS with extracted parasitics, against 350 ps and 80 ps.
