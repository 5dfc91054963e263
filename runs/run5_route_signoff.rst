.. ------------------------------------------------------------------
.. run5_route_signoff.rst : first routed macro and whole sign-off
.. ------------------------------------------------------------------

=============================================
Run 5: first routed macro and whole sign-off
=============================================

Run 5 is the first pass of cfr from the RTL to GDS and through the whole
sign-off. A clean clone of commit f87a1c2 built the flow through detailed
placement (52 minutes, DEF identical to run 3), was brought to commit
d4a31d0 for the clock tree and to 2dab3d2 for the rest, and ran
``make signoff``. Every stage before the clock tree kept its content
stamp, so only the new stages ran. The detailed route of the first
attempt stopped at filler placement (DPL-0050, no RVT fillers offered)
and was run again with the fix of 56123ed. All runs used 8 threads.

.. table:: Stage times of run 5

   =====================================  ==========  ============
   Stage                                  Time        Peak memory
   =====================================  ==========  ============
   Clock tree and repair                  16 min      2.3 GB
   Global route and repair                28 min      3.4 GB
   Fillers and detailed route             132 min     32 GB
   Final database, GDS                    1.5 min     2.3 GB
   Extraction and clock report            4 min       3.1 GB
   signoff run, 6 jobs                    39 min      n/a
   =====================================  ==========  ============

Global routing had no overflow (M2 at 56% of its derated capacity, M7 at
0.15%), and repair on its parasitics ended at +2.3 ps of setup and +5.0 ps
of hold. Detailed routing took five iterations, from 33,288 violations
(most of them end-of-line keep-outs on M2) to 0.

::

   [INFO DRT-0199]   Number of violations = 33288.
   [INFO DRT-0199]   Number of violations = 4153.
   [INFO DRT-0199]   Number of violations = 2812.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off read SIGNOFF FAIL. Of its 31 checks, 9 passed outright and 11
failed only because their rows in ``signoff/pending`` had nothing left
to cover. The real misses are setup and hold (``slack``), slew
(``electrical``), the IR drop, whose feed points missed the supply pins,
and the run record (``record``). The lines of the tool are these.

::

   FAIL  slack   setup/func/SS: -0.018984 ns, u_branch1/u_histogram/last_bin[3]$_SDFFE_PP1P_/QN to
                 u_branch1/u_histogram/take_bin[0]$_DFFE_PP_/D; 18 of 27281 endpoints miss, by 0.1062 ns in all
                 hold/func/FF: -0.001291 ns, ...gen_group[3].group_low[71]/QN to ...gen_group[0].group_low[23]/SI
   FAIL  electrical  slew/func/SS: 54 pins over; worst u_branch0/u_gain_combine/_9694_/C 0.3539 ns (at most 0.32)
   error drop/VDD: power.sources: ['M7', 4.816, 5.0] lies on no wire of VDD

The worst setup path leaves the histogram's ``last_bin`` register through
a chain of four buffers into a NOR2x1 that drives six loads with a slew
of 243 ps. The slew misses lie on nets of the gain combiner, the
configuration handler and the histograms that repair left at the estimate
of global routing. No repair ran on extracted parasitics, which is the
ECO stage that the flow does not have yet. The hold misses are four scan
inputs in the histogram of branch 0, by at most 1.3 ps.

The M7 supply straps are not where the plan puts them. pdngen takes the
strap offset to the strap's centre, not its edge, and places ``VSS``
first, so ``VSS`` is centred at x = 4.544 + 9.6 p µm and ``VDD`` at
x = 7.744 + 9.6 p µm, 0.272 µm west of tracks 75 and 125 and in the other
order. The free bands stay free (33.7% of the width). The feed points
of the IR analysis were written for the planned places and lay on no
wire. They are now printed by ``flow/power_sources.py`` from the real
places. The fix of ``flow/pdn.tcl`` is open, since it reruns the flow
from the power grid.

.. table:: Figures of run 5

   ====================================  ==================================
   Figure                                Value
   ====================================  ==================================
   Setup WNS at SS, func                 −19.0 ps (TNS −106 ps, 18 endpoints)
   Setup WNS at SS, shift                +4,046 ps (10 ns period)
   Hold WNS at FF, func and shift        −1.3 ps (4 endpoints)
   Hold WNS at SS and TT                 +12.9 ps, +6.7 ps
   Clock insertion, skew at SS (own)     290.3 ps, 54.0 ps
   Clock mean arrival, skew (signoff)    240.6 ps, 46.5 ps
   Clock slew at TT                      23.6 ps
   Port skew                             25.5 ps
   Power at TT, workload run             108.1 mW
   Routed cells, cell area               105,093, 14,046 µm²
   Utilisation                           61.7%
   Wire length                           477,290 µm (M7 242 µm)
   Router violations, DRC                0, 0 (24,221 stock-class markers)
   IR drop, VDD and VSS                  VDD 4.69%, VSS 3.01%, worst at the window SRAM supply pins
   ====================================  ==================================

The own checks of ``make signoff`` all passed, as listed below.

.. table:: Own checks of run 5

   ============  ====================================================
   Check         Result
   ============  ====================================================
   scan_sim      16 chains of 840 and 841 flops shifted, no break
   reset_sim     pass
   size          SLVT 6.7%, RVT 3.0%, LVT 90.3% of 105,093 cells
   floorplan     all targets met on the final DEF
   clock_tree    290.3 ps insertion, 54.0 ps skew at SS
   latency       53 clocks in every run and branch
   ============  ====================================================

The IR rerun used ``signoff run signoff/cfr.toml --only power,ir`` on the
same database with the corrected feed points. VDD dropped 4.69% at TT
(32.9 mV) and VSS 3.01% (21.1 mV), against the limit of 2%. The lowest nodes are the supply pins
of the six window SRAMs on the north and south edges (0.667 V in branch
0), then the cells next to them.

A second whole run with ``--record``, after the feed points were
corrected and the stale rows removed (commit 06d62ad), read 24 checks
passed, ``ir``, ``slack`` and ``electrical`` open, and ``record`` failed
only because its pending row had nothing left to cover. It wrote
``runs/signoff.csv``, which is committed, and the row is removed.

::

   SIGNOFF FAIL cfr (not signed off): 24 passed; failed: record; open: ir, slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not run in this pass: an ECO on the routed database and the comparison of
the Liberty views with the extracted port slack. The SRAM timing and power rest on typical-only views and
the shipped fakeram Liberty power plus 2 mW and 5 mW per instance, so
those figures are estimates.
