.. ------------------------------------------------------------------
.. run4_clock_tree.rst : clock tree in SLVT with SRAM leaf buffers
.. ------------------------------------------------------------------

================================================
Run 4: clock tree in SLVT with SRAM leaf buffers
================================================

Run 4 took the placement of run 3 (commit 29237db, the RTL freeze)
through the clock tree with ``flow/cts.tcl`` at 8 threads. The SRAM clock
pins are taken off before the tree is built, the tree is built from the
north-centre ``clk`` pin, the SRAMs are joined to the register tree, the
SDC is read again with ``::clock_tree_built`` set, and setup and hold are
repaired at SS and FF. A clean clone built the same placement and the
same tree, with identical DEF and reports.

The first tree used LVT buffers and hung each SRAM on the nearest net
that drove registers. The tree builder treats the 46 clock gates as macro
sinks and gives them a tree of their own, so the nets nearest the SRAMs
were often upper nets that also drove clock gates. The clock report of
``flow/clock_report.tcl`` read the following after repair.

::

   clock_report insertion_ps 370.1 (u_branch1/gen_engine[2].u_engine/depth_word[15]$_DFFE_PP_/CLK)
   clock_report earliest_ps  228.9 (u_branch0/gen_engine[1].u_engine/u_ram/u_macro/clk)
   clock_report skew_ps      141.2
   clock_report: FAIL insertion 370.1 ps over 350 ps

The tree was then rebuilt on the placement alone, six times, and read with
placement parasitics before any repair. A tree of SLVT buffers was about
45 ps faster than one of LVT buffers. ``-balance_levels`` changed
nothing (the tool calls it obsolete), and a larger root buffer with
clusters of 20 sinks spread the arrivals to 120 ps. An SRAM on a leaf net
was the latest sink, 20 to 40 ps after its neighbours, and an SRAM on the
net one level up slowed every register below that net.

.. table:: Clock tree variants at SS, placement parasitics, before repair

   ========================================  ==============  =========
   Variant                                   Insertion (ps)  Skew (ps)
   ========================================  ==============  =========
   LVT, SRAM on a leaf net                   399.4           84.1
   SLVT, SRAM on a leaf net                  349.7           71.2
   SLVT, SRAM on the net above the leaves    356.5           78.0
   SLVT, BUFx16f root, clusters of 20        392.8           120.2
   ========================================  ==============  =========

The tree of run 4 is built in SLVT, and each SRAM gets a BUFx4 of its own
driven from the nearest net that drives leaf buffers. After repair, with
placement parasitics, the report reads as follows.

::

   clock_report sinks        13469
   clock_report insertion_ps 343.4 (u_branch0/u_histogram/u_ram/u_macro/clk)
   clock_report earliest_ps  279.4 (u_branch1/gen_engine[1].u_engine/tap[8]$_DFF_P_/CLK)
   clock_report skew_ps      64.0
   clock_report: PASS

.. table:: Timing before and after the clock tree stage of run 4

   ===============================  ===============  ==============
   Figure                           Placed (run 3)   After the tree
   ===============================  ===============  ==============
   Setup WNS at SS, func (ps)       −4.9             +4.6
   Setup TNS at SS, func (ps)       −53.8            0
   Hold WNS (ps)                    −8.4 (ideal)     +4.9
   Hold buffers inserted            0                2,913
   Clock insertion at SS (ps)       n/a              343.4
   Clock skew at SS (ps)            n/a              64.0
   ===============================  ===============  ==============

The SRAMs are still the latest sinks (329 to 343 ps), which leaves 7 ps of
the insertion limit. Hold repair found 1,490 failing endpoints, and the worst
before and after repair was a scan input. How many of them were scan
inputs was not counted. The stage took
15 minutes, most of it in setup repair. The figures rest on placement
parasitics and typical-only SRAM timing, so they are estimates.
