.. ------------------------------------------------------------------
.. run10_eco_route.rst : buffer ECO stage with incremental route
.. ------------------------------------------------------------------

==================================================
Run 10: buffer ECO stage with incremental route
==================================================

Run 10 ran the buffer ECO stage ``flow/eco_route.tcl`` on run 9's
swapped database, alone on the machine, and made it part of ``make
signoff``. The build folder was a copy of run 9's, in a clone of commit
904e419 with the changes below, which commit 31aa9ef then committed
unchanged. The content stamps held every database
up to ``5_4_eco``, so every stage before the ECO route is run 9's, and
run 9 had rebuilt them from a clean checkout of commit d53ca76. Run 10a
is the stage as commit e9ff7a6 left it, run 10b the stage as it is now.

1 Run 10a: the stage as it stood
================================

The stage found the same repair as the pre-route check of run 9: one
pin swap on the worst path, two nets touched. It was the first ECO route
of this macro to finish: pin access in 6 minutes, three iterations of
about 13 minutes each over the whole die, no violation left, 39 minutes
and 35.7 GB in all. The extraction of the report stage then read
−5.0 ps of setup at SS, against +0.7 ps before the stage.

::

   eco_route: after the swaps, setup 0.7 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0043] Swapped pins on 1 instances.
   eco_route: after repair, before routing, setup 5.6 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: 2 nets touched
   eco_route: detailed route left 0 violations
   worst slack max -5.0
   worst slack min 3.3

The swap put the output of an AOI221x1 onto input C of an OA211x2 in
place of input B. The net between them is long (30 µm apart, 10.0 fF of
extracted wire), and its slew at SS is 157 ps. The table gives the two
cells of the worst path from the sign-off's extraction before and after
the swap.

.. table:: Worst path at SS, extracted, u_branch0/u_histogram

   ===========================  ===========================  ===========================
   Arc                          Run 9 (input B)              Run 10a (input C)
   ===========================  ===========================  ===========================
   _17504_ AOI221x1, A1 to Y    10.4 fF, 157.1 ps, 71.4 ps   10.5 fF, 158.6 ps, 72.0 ps
   _17526_ OA211x2, to Y        78.1 ps                      82.9 ps
   Slack                        +0.7 ps                      −5.0 ps
   ===========================  ===========================  ===========================

Cause: OpenROAD drops the extracted parasitics of every net on a pin
that the repair changes. The stage had read only the SPEF, so the
changed nets had no estimate behind them (EST-0027) and counted no wire:
the swap was judged at a low slew, where input C is the faster one. At
157 ps it is 4.8 ps slower.

2 Three ways to judge a changed net
===================================

Each way was tried on the same database up to the end of the repair, in
a session of its own (8 minutes each). The stage now gives every net the
global route's estimate first and then reads the SPEF over it, so that a
changed net falls back to the estimate rather than to no wire.

.. table:: Repair before routing, setup at SS

   ========================================  ===============  ===================================
   Changed nets                              Repair           Setup before routing
   ========================================  ===============  ===================================
   No estimate (run 10a)                     one pin swap     +5.6 ps, −5.0 ps once extracted
   Global-route estimate                     one pin swap     +8.2 ps
   Estimate times 1.294 (99th percentile)    96 resized       −41.8 ps (83 threshold swaps)
   Estimate, pin swaps left out (run 10b)    3 buffers,       +4.0 ps, +6.1 ps once extracted
                                             1 upsized
   ========================================  ===============  ===================================

With the estimate behind it, the swap still looked good, because the
estimate of that net is 7.6 fF against 10.0 fF extracted. Over the 3,114
nets of run 9's database with at least 5 fF of extracted wire, extracted
over estimated wire capacitance has a median of 1.000, a 10th percentile
of 0.834, a 90th of 1.136 and a 99th of 1.294, so this net lies near the
99th percentile. A repair that judges changed nets by the estimate and
the rest by the extraction favours the nets whose estimate falls short.

Scaling the estimate by the 99th percentile made every changed net read
heavier than its extraction, but OpenROAD also drops the extraction of
nets whose cell only changes threshold flavour. Each of the repair's own
moves then cost slack, and it ended 42 ps worse than it began. That way
was dropped.

A pin swap gains a few picoseconds, less than the scatter of the
estimate that replaces the swapped nets' extraction, while buffering
and sizing change the structure. The stage now leaves pin swaps out
(``repair_timing -skip_pin_swap``).

3 Judged by extraction
======================

After the detailed route the stage now extracts the routed block with
the report stage's rules, writes the SPEF, reads it back at SS and FF,
and passes the routed database on only where setup is at least as good
as before or at the 5 ps margin, hold is at least as good as before or
met, and there are no more slew, capacitance or fanout misses. Otherwise
it passes ``5_4_eco`` on unchanged and says so.

The rejecting branch was tried on run 10a's routed database, with the
part of ``flow/eco_route.tcl`` from the extraction to the end read from
the file and run in a session of its own, and the figures of run 9's
``5_4_eco`` as the figures before:

::

   eco_route: routed and extracted, setup -5.0 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: the routed ECO reads worse than 5_4_eco, which is passed on instead

The in-session extraction read −5.0 ps, as the report stage had.

4 Run 10b: the stage as it is now
=================================

::

   eco_route: after the swaps, setup 0.7 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: extracted again, estimates behind, setup 0.7 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco_route: after repair, before routing, setup 4.0 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: 3 cells added, 1 resized, 0 moved
   eco_route: 8 nets touched
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: detailed route left 0 violations
   eco_route: routed and extracted, setup 6.1 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   eco_route: the routed ECO is passed on

The repair put three buffers and one upsize on the front of the
histogram's grant logic in branch 0. The route took four iterations,
each over the whole die, and the stage 49.9 minutes at 36.1 GB. The
worst path now starts at ``busy[82]`` of the same histogram and ends at
``above_last_upper[14]``, as before. The report stage read +6.1 ps of
setup and +3.3 ps of hold, the same as the stage's own extraction.

The checkout then ran ``make signoff RECORD=1 SIGNOFF_JOBS=14`` on that
build folder. The stamps held every database through the report stage,
so the views and ``flow/signoff.sh`` ran, side by side for the first
time: 29 minutes for both, with the three corner views at 15.8 minutes
each, against 12.4 and 30.5 minutes one after the other in run 9. The
sign-off command read SIGNOFF PASS, and all eight own checks passed.

::

   PASS  slack        36 of 36 items passed, 739 s
   PASS  clocks       10 of 10 items passed, 1396 s
   PASS  rtl          7 of 7 items passed, 1726 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff          PASS
   scan_sim         PASS
   reset_sim        PASS
   size             PASS
   floorplan        PASS
   clock_tree       PASS
   latency          PASS
   liberty_models   PASS
   scan-sim: SCAN PASS: 16 chains, longest 844 flops, 1752 shift cycles (compile 21 s, simulation 681 s)

.. table:: Sign-off figures, run 9 and run 10b

   ==========================  ===================  ===================
   Figure                      Run 9                Run 10b
   ==========================  ===================  ===================
   Setup at SS, func           +0.7 ps              +6.1 ps
   Setup at SS, shift          +4.17 ns             +4.17 ns
   Hold at FF, TT, SS          +3.3, +8.9, +16.8    +3.3, +9.0, +16.8
   Clock slew at TT            26.3 ps              26.3 ps
   Clock skew at SS            31.9 ps              31.9 ps
   Mean clock arrival at SS    239.6 ps             239.6 ps
   Power at TT                 107.6 mW             107.6 mW
   IR drop, VDD and VSS        1.04%, 1.03%         1.04%, 1.03%
   Routed cells                106,513              106,516
   Cell area                   14,284.9 µm²         14,285.2 µm²
   Wire length                 484,758 µm           484,763 µm
   SLVT share                  10.4%                10.4%
   Liberty views, largest      5.3 / 6.1 ps (SS)    5.5 / 6.3 ps (SS)
   difference setup / hold
   ==========================  ===================  ===================

``runs/signoff.csv`` took the new setup and hold slack, cell area and
wire length. The scan shift took 681 s beside the views and the
sign-off command, inside its 30-minute time-out.

5 Repeat
========

The stage of commit 31aa9ef ran a second time on a fresh copy of run
9's ``5_4_eco.odb`` and its SPEFs, in a folder of its own, at the same
thread counts (8, detailed route 12), alone on the machine. It made the
same repair and took the same four router iterations (74, 8, 1 and 0
violations), in 48.5 minutes at 35.9 GB. Its ``5_5_eco_route.odb`` is
identical to run 10b's byte for byte, and so is its extracted SPEF but
for the date line.

6 Time
======

The stage adds about 50 minutes to a rebuild, most of it three to four
router iterations of 13 minutes, which the router spends on the whole
die even where two nets changed. The views are now written beside the
sign-off command, which reads none of them, and the check of the views
waits for them, which takes about 12 minutes off. A rebuild from a
clean checkout would then take about 5 hours 45 minutes at the pinned
thread counts, against 5 hours 5 minutes in run 9. GRT-0116, the stop of
the first ECO script of run 5, appeared in none of these runs, and that
script was not kept, so its cause stays unknown.
