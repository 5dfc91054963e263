.. ------------------------------------------------------------------
.. run9_confirmation.rst : clean rebuild and buffer ECO trial
.. ------------------------------------------------------------------

=============================================
Run 9: clean rebuild and buffer ECO trial
=============================================

Run 9 rebuilt the macro with one ``make signoff RECORD=1 SIGNOFF_JOBS=14``
in a fresh clone of commit d53ca76, with an empty build folder and an
empty HOME, started at the beginning of a session. Every stage ran at the
thread counts of ``flow/settings.tcl`` (8, detailed route 12). The run
took 5 hours and 5 minutes to the end of the sign-off, and repeated run 8
exactly: the same slack after each stage, the same ten threshold swaps,
and sign-off figures equal to the record of run 8 to the last digit, so
that ``runs/signoff.csv`` came out unchanged.

.. table:: Stage times of run 9

   =====================================  ==========  ============
   Stage                                  Time        Peak memory
   =====================================  ==========  ============
   Synthesis                              8.7 min     0.5 GB
   Floorplan, pins, power grid, scan      3.6 min     1.6 GB
   Global placement                       4.2 min     1.5 GB
   Repair at placement                    36.9 min    1.5 GB
   Detailed placement                     2.6 min     2.2 GB
   Clock tree and repair                  42.3 min    2.3 GB
   Global route and repair                33.0 min    3.5 GB
   Fillers and detailed route             111.6 min   34.2 GB
   ECO, both sessions                     13.1 min    3.9 GB
   Final database, GDS, reports           5.6 min     3.1 GB
   Views (three corners side by side)     12.4 min    1.8 GB
   Sign-off and own checks, 14 jobs       30.5 min
   =====================================  ==========  ============

Run 8 shared the machine with other jobs, which explains its longer
times.

1 Sign-off
==========

The sign-off command read SIGNOFF PASS with 28 checks passed and six
with nothing to judge. Its figures match run 8's.

::

   PASS  slack        36 of 36 items passed, 668 s
   PASS  clocks       10 of 10 items passed, 1423 s
   PASS  rtl          7 of 7 items passed, 1814 s
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures of run 9

   ==========================  ==============================
   Figure                      Run 9 (equal to run 8)
   ==========================  ==============================
   Setup at SS, func           +0.7 ps
   Hold at FF, TT, SS          +3.3, +8.9, +16.8 ps
   Clock slew at TT            26.3 ps
   Clock skew at SS            31.9 ps
   Mean clock arrival at SS    239.6 ps
   Power at TT                 107.6 mW
   IR drop, VDD                1.04%
   Routed cells                106,513
   Wire length                 484,758 µm, 0 router violations
   ==========================  ==============================

Two of the own checks in ``flow/signoff.sh`` failed, both in the script
rather than in the design. The check ``signoff`` matched the last line
of the command's output exactly against ``SIGNOFF PASS``, while the
command now follows the verdict with the level and the counts. The check
``scan_sim`` ran its shift of the final netlist into its 600 s time-out.
That shift takes about nine minutes alone, and here it ran beside the
sign-off command and the ECO trial of section 2, on 15 cores with about
30 threads busy. The other six own checks passed.

::

   signoff          FAIL
   scan_sim         FAIL
   scan-sim: FAIL: simulation timed out after 600 s

Commit 73b97f6 fixed both. The verdict check takes a last line that
opens with ``SIGNOFF PASS`` followed by a space or nothing, and rejects
``SIGNOFF OPEN``, ``SIGNOFF FAIL``, ``SIGNOFF ERROR`` and
``SIGNOFF PASSED`` (tried on each line by hand). The scan shift gets 30
minutes. The checkout was brought to that commit and ``make signoff
RECORD=1 SIGNOFF_JOBS=14`` ran again on the same build folder. No input
of a stage had changed, so the content stamps held every database, and
only the views and ``flow/signoff.sh`` ran again.

The second call took 41 minutes. The sign-off command again read
SIGNOFF PASS with the same figures, ``runs/signoff.csv`` again came out
unchanged, and all eight own checks passed. The scan shift took 574 s.

::

   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff          PASS
   scan_sim         PASS
   scan-sim: SCAN PASS: 16 chains, longest 844 flops, 1752 shift cycles (compile 27 s, simulation 574 s)
   reset_sim        PASS
   liberty_models   PASS

2 Buffer ECO with incremental routing (trial)
=============================================

``flow/eco_route.tcl`` is a new stage on the swapped database
(``make eco-route``). It reads the SPEF that ``flow/eco_apply.tcl``
wrote for each corner and passes the database on unchanged when setup at
SS has 5 ps of margin, hold has none missing and no slew, capacitance or
fanout limit is broken. Otherwise it takes out the fillers, repairs
(``repair_design``, setup with scan_en low, hold with scan_en free),
legalises the new and changed cells with every other cell locked, takes
the wires off each net whose pins changed or whose cells moved, ends the
incremental global route, fills again, takes the non-default rules off
the untouched nets for the route and runs the detailed router. A repair
that touches no net also passes the database on. The final database is
still made from ``5_4_eco``, so the stage is not part of ``make
signoff`` yet.

A lab on the platform's small example design (gcd) came first. There the
plain round (wires destroyed on the touched nets only, guides of every
net kept) kept 413 of 417 untouched nets' wires and ended with no
violation. Keeping guides only for the touched nets, as in run 8's
trial, tore up 259 untouched nets and had not converged after 64
iterations. Holding the other nets as special wires in the same session
reproduced the crash of run 8's trial while the router wrote its access
points. A clock net's non-default rule showed spacing markers at its
buffers' pins when read back from the database, which made the router
rip up the trunk. The stage takes those rules off for the route and puts
them back after it.

The trial on run 9 forced the repair, with a hold margin of 10 ps so
that buffers went in, and the detailed route at 8 threads. It ran beside
the sign-off of section 1.

::

   eco_route: after the swaps, setup 0.7 ps, hold 3.3 ps, 0 slew, capacitance or fanout misses
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   eco_route: after repair, before routing, setup 5.6 ps, hold 10.0 ps, 0 slew, capacitance or fanout misses
   eco_route: 124 cells added, 0 resized, 0 moved
   eco_route: 250 nets touched
   [INFO DRT-0267] cpu time = 01:34:41, elapsed time = 00:26:14, memory = 4725.25 (MB), peak = 4734.38 (MB)
       Completing 60% with 138 violations.
       Completing 70% with 138 violations.
       elapsed time = 00:14:47, memory = 32628.96 (MB).

One pin swap on the worst path raised setup from +0.7 to +5.6 ps, read
with the extracted parasitics of every untouched net. All 124 new cells
were legalised with the rest locked, at most 1.1 µm from where repair
put them. The count of new cells is more than the 52 hold buffers that
repair reported, which was not looked into. Pin access took 26 minutes
on the loaded machine. The first iteration of the detailed route kept
the existing wires, with 138 violations at 70% against 32,714 at the end
of the full route's first iteration, but it used 32.6 GB, as much as a
full route. A memory guard stopped the trial there when the sign-off's
checks started beside it, so the stage has not yet finished a route of
this macro, and nothing of it was extracted.

.. table:: Buffer ECO attempts

   ===================  =========================================  ===========================================
   Attempt              Method                                     Outcome
   ===================  =========================================  ===========================================
   Run 6, attempt 2     guides of every net, wires of 24 nets off  1.9 million violations at 60% of the first
                                                                   iteration, 39 GB, stopped
   Run 8 trial, first   guides only for the touched nets           past 26 GB in the first iteration, stopped
   Run 8 trial, second  other nets held as special wires           one short left, DRT-0300 while writing
   Run 9 trial          guides of every net, wires of 250 nets     138 violations at 70% of the first
                        off, non-default rules off for the route   iteration, 32.6 GB, stopped by the guard
   ===================  =========================================  ===========================================

The stage needs a run of its own on a quiet machine, with about 35 GB
free, before it joins ``make signoff``. Why run 6's attempt rerouted the
whole macro while this one kept its wires was not found. A first run of
the stage as written, without the forced repair, on a copy of the same
database, made only the pin swap and touched two nets. It then stopped
at its own check for route guides, which looked at every net without
wires rather than the rerouted ones and found ``_00_``, with neither
wires nor a guide. The check now looks at the rerouted nets only.
