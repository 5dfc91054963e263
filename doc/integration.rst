.. ------------------------------------------------------------------
.. integration.rst : notes for placing cfr in the chip
.. ------------------------------------------------------------------

=================================
Martingale-CFR integration notes
=================================

1 Macro
=======

The ``cfr`` macro is a two-branch crest-factor reducer hardened in ASAP7
for a column of 16 instances. Every instance is the same layout. The
stream and configuration inputs enter at the west edge, the outputs leave
at the east edge, and the clock, reset and scan pins are on the north
edge. The design is described in the specification, and the ports,
packets and registers in the interface specification.

2 Hand-off views
================

Every view is written from the final database. The flow reaches it
through placement, clock tree, global and detailed routing, a repair on
extracted parasitics with an incremental route, and fill. ``make gds``
writes the GDS, and ``make views`` writes the other views into
``build/flow/views/``. The views are listed below.

.. table:: Hand-off views

   ===============  ============================================================
   View             Contents
   ===============  ============================================================
   LEF              outline, signal pins, M7 supply pins, obstruction on M1 to
                    M6 over the whole macro and on M7 outside the free bands
   GDS              full layout with the standard cell layouts. The SRAM cells
                    are empty, because the platform gives the fakeram7
                    macros as abstracts only.
   Netlist          flat Verilog of the scan-stitched, routed design, without
                    tap, filler and decap cells
   Liberty          one timing model each at SS (0.63 V, 100 °C), TT and FF
   SPEF             parasitics of the routed design, one file per corner
   SDC              constraints of the modes ``func`` and ``shift``, self
                    contained (see below)
   Pin-order file   edge, slot, layer and offset of every pin
   ===============  ============================================================

The platform has one set of extraction rules, so the three SPEF files
hold the same extraction.

The SDC files are written by the view writer from the flow's
constraints, one OpenROAD session per mode, and hold only SDC commands:
the clock, its uncertainty, the derates (10% on the SRAM arcs), the case
analysis of the mode, the driving cell and load of every port, and the
port budgets. The budgets count from the mean clock arrival at the
macro's registers, so each port delay is given with ``-reference_pin`` on
the clock pin of the register whose arrival is nearest that mean at SS.
They time the flat netlist with its SPEF. With the Liberty views, the
same budgets apply at the ``clk`` pin after the insertion delay that each
view lists. ``make handoff-sdc-check`` reads each file in a session
without the flow's helper scripts and compares the slack of every port
with the flow's constraints (own check ``handoff_sdc`` of ``make
signoff``).

2.1 Timing models
-----------------

Each Liberty view is written in an OpenROAD session of its own, with the
libraries of its corner only, from the final database and its SPEF. With
several corners loaded in one session, the FF view took the clock-to-output
delays of SS. The session reads the functional constraints without the
driving cells of the ports, because the model writer folds a port's
driving cell into every arc of that port, the clock port's as well. The
chip's own drivers take their place when the view is used.

The chip reads one view per corner. The views model functional mode, with
``scan_en`` held at 0, so ``scan_en`` has no arc. ``scan_in`` keeps its
setup and hold arcs into the first flop of each chain. Shift mode is timed
on the netlist with the SPEF and the shift constraints. Each port arc
contains the macro's own clock path from the ``clk`` pin, measured from an
ideal edge at that pin.

OpenROAD's ``write_timing_model`` gives the pins, their capacitance and
the clock tree arcs of each view. Its port arcs are replaced by arcs
measured on the flat netlist in the same session
(``flow/model_arcs.tcl``), because the model writer removes the timing
derates of the constraints while it runs and keeps only the late
analysis of each output. The arcs of the view are listed below.

.. table:: Port arcs of the Liberty views

   ==================  ==========================  =====================================
   Arc                 Table over                  Contents
   ==================  ==========================  =====================================
   setup, hold         input slew at the port,     worst margin of the registers behind
                       5 to 320 ps                 the port, derates of the constraints
                                                   included
   clock to output,    output load, 1.44 to        clock path, register and output
   late and early      92.16 fF plus the pin's     logic without derate, from the late
                       own capacitance             and from the early analysis
   ==================  ==========================  =====================================

A timing tool derates delay arcs but not check arcs. The setup and hold
arcs therefore contain the macro's own OCV of the functional constraints
(5% on cells and nets, 10% on the SRAMs), and the chip must not derate
them again. The clock-to-output arcs contain no derate, and the chip
applies its own ``set_timing_derate -cell_delay`` of 0.95 and 1.05 to
them as to any cell. With other derates at the chip, the check arcs no
longer match the chip's analysis and the views must be written again.

Each output has two clock-to-output arcs, because the early analysis of
the flat macro is faster than the late one (smaller pin capacitance and
slews), by 11 to 19 ps at SS with a load of 10 fF. The two arcs belong
to the modes ``late`` and ``early`` of the mode group ``analysis``. The
chip must select neither mode, so that its timing tool takes the later
arc for setup and the earlier one for hold.

The model check compares every view with the flat routed netlist and its
SPEF at the same corner, each in a session of its own. Both read the
functional constraints. The flat side counts the port budgets from the
clock arrival at the reference register of the constraints. The views
session writes that register's early and late arrival beside each view,
and the model's clock pin is set ahead by the late arrival for setup and
the early one for hold, so that both sides time from the same edge. The
setup and hold slack of the view must agree with the flat netlist within
10 ps at every port, at SS, TT and FF. The results on the routed
database of run 6 (commit 1cb31cf of the flow) are given below for the
204 ports, first with the arcs of ``write_timing_model`` and then with
the measured arcs. A positive difference means that the view reads more
slack than the flat netlist.

.. table:: Liberty views against flat port slack, run 6

   ======  ====================  ===============  ===============  ===============
   Corner  Arcs                  Ports outside    Largest setup    Largest hold
                                 10 ps            difference (ps)  difference (ps)
   ======  ====================  ===============  ===============  ===============
   SS      write_timing_model    199              +36.3            +18.7
   SS      measured              0                +3.9             +4.6
   TT      write_timing_model    112              +26.1            +13.8
   TT      measured              0                +2.2             +2.7
   FF      write_timing_model    104              +21.0            +10.7
   FF      measured              0                +0.9             +1.3
   ======  ====================  ===============  ===============  ===============

The largest remaining differences are positive and at inputs. At SS
they match the spread between the early and late delay of the driving
cell of the ``clk`` port in the flat session (4.5 ps), which lies
between the reference register and the capturing register there and has
no counterpart in the view. The measured arcs take the port slew and load
at the table indices, and a chip driver or load between two indices is
interpolated.

On the routed database of run 8 the measured arcs again left 0 of 204
ports outside 10 ps at every corner. The largest differences were
5.3 ps of setup and 6.1 ps of hold at SS, 1.3 and 1.4 ps at TT, and 1.6
and 1.9 ps at FF.

3 Placement and pins
====================

The chip arrays 16 instances in one column, all at the same x and in
orientation R0. The interpolator of each instance sits one row away to
the west, and its DAC framer across the array to the east. The port
budgets of 330 ps outside the inputs and 370 ps outside the outputs
(specification, section 6.2) assume this arrangement.

The west and east edges share one grid of 87 pin slots at a pitch of
1.472 µm, centred on the core and counted from the north. Slots alternate
between M4 and M6, starting with M4, and an M4 pin moves to the nearest
M4 track by the same amount on both edges. Every east pin therefore has
the offset and the layer of its west counterpart (``tx0_in_i[5]`` and
``tx0_out_i[5]``), and each branch bus runs straight across the column.
The four slots of ``cfg_instance_id`` are empty on the east edge. The
groups of slots are given in the specification, section 5.4, and the
pin-order file gives the slot, layer and offset of every pin.

The north pins are on M5. ``clk`` is at the centre of the north edge, in
the gap between the window SRAMs. ``rst_n``, ``scan_en`` and ``scan_in``
lie in the widest gap west of ``clk``, and ``scan_out`` in the widest gap
east of it. The LEF obstructs M1 to M6 over the whole macro, so these
pins are reached from outside the north edge, and the column must leave a
routing channel above every instance.

4 Routing over the macro
========================

The macro routes signals on M1 to M7 and leaves M8 and M9 to the chip.
The chip reserves one third of the M7 tracks across the macro for array
wiring. The macro divides its width into periods of 150 M7 tracks
(9.6 µm), counted from its west edge, and leaves the first 50 tracks of
every period free of every shape (specification, section 5.5). Counted
from the macro origin, band p covers the M7 track centres from
0.016 + 9.6 p µm to 3.152 + 9.6 p µm, for p from 0 to 19. The LEF
obstructs M7 everywhere outside the bands.

The macro's M7 tracks lie at x = 0.016 + 0.064 t µm from its origin,
which is the platform's M7 track grid. The chip's M7 tracks run through
the bands only if the macro origin is placed on that grid. With the
platform grid on the chip (offset 0.016 µm, pitch 0.064 µm), the x of the
origin must be a multiple of 0.064 µm.

5 Power
=======

The supply pins are M7 straps of ``VDD`` and ``VSS`` over the full height
of the macro. In every 9.6 µm period each net has a group of four straps,
0.544 µm wide, centred on track 75 (``VDD``) or track 125 (``VSS``) of the
period, at tracks 75 ± 6 and 75 ± 19 and at 125 ± 6 and 125 ± 19. Counted
from the macro origin, the ``VDD`` group of period p is centred at
x = 4.816 + 9.6 p µm and the ``VSS`` group at x = 8.016 + 9.6 p µm. The
strap centres are listed below.

.. table:: M7 supply straps

   =======  ==============================================  ================
   Net      Strap centres, x (µm)                           Periods
   =======  ==============================================  ================
   VDD      3.600, 4.432, 5.200 and 6.032, each + 9.6 p     p from 0 to 19
   VSS      6.800, 7.632, 8.400 and 9.232, each + 9.6 p     p from 0 to 18
   =======  ==============================================  ================

The ``VSS`` group of period 19 would lie beyond the east edge of the
core, so ``VSS`` has one group fewer.

The IR analysis of the macro takes its power sources only where the
chip's M8 straps cross the M7 straps. It assumes M8 straps at a pitch of
10 µm per net, ``VDD`` at y = 5 + 10 q µm and ``VSS`` at y = 10 + 10 q µm
from the macro origin, with a via stack at every crossing of each strap
of a group. With a coarser M8 pitch, other rows or fewer vias, the
macro's IR result no longer holds and must be rerun with the chip's grid.
Every instance sees these rows only if the pitch of the column is a
multiple of 10 µm. Otherwise the rows fall elsewhere in some instances,
and at a pitch of an odd multiple of 5 µm every second instance finds the
rows of the two nets exchanged. The analysis must then be rerun for those
positions.

The chip gives this macro a static IR drop of 2% of the supply per rail,
measured from the M8 crossings to the cells. The drop of the chip's own
grid down to M8 adds to it and belongs to the chip's budget. The README
gives the drop of each rail for the release run.

6 Clock
=======

``clk`` enters at the centre of the north edge. The macro's own tree is
built from the pin with SLVT buffers, and every register and SRAM clock
pin is a sink of it. The chip balances one clock tree across all 16
instances and their interpolator and framer registers. It balances to the
macro's registers, not to the ``clk`` pin, so that their mean clock
arrival matches the arrival at the interpolator and framer registers. The
port budgets of 330 ps and 370 ps hold only under this condition, because
the macro's constraints count them from that mean arrival. In the chip's
tree the ``clk`` pin of each instance is therefore a sink with an
insertion delay equal to the macro's mean arrival, and the chip's tree
reaches it that much earlier than a plain register.

The clock figures of run 8 are listed below. The insertion delay is the
latest arrival at any sink at SS, derates included, and the skew is the
spread of those arrivals.

.. table:: Clock figures of run 8

   ==========================================  ==========  ==========
   Figure                                      Limit       Run 8
   ==========================================  ==========  ==========
   Insertion delay at SS, own clock report     350 ps      289.2 ps
   Skew at SS, own clock report                80 ps       47.5 ps
   Mean arrival at the registers, sign-off                 239.6 ps
   ==========================================  ==========  ==========

Both reports read extracted parasitics. The README gives the same
figures for the release run, and the chip must balance to those.

7 Reset
=======

``rst_n`` is synchronous to ``clk`` and active low. It is captured by a
register at the pin and reaches the logic through a tree of four register
stages in total. The stream output registers and the response lane also
take it straight from the pin, so that no output is valid while the tree
fills. It is timed like every other input, with 330 ps outside the macro.
It must be low for the shortest pulse of the interface specification,
section 4, and inputs are ignored until the first accepting edge given
there.

All 16 instances should be released at the same edge, so that their
first valid outputs coincide. A reset in mid-traffic loses the samples in
flight and any packet that has not completed. The window SRAMs keep their
contents.

8 Latency
=========

Every sample leaves 53 clocks after it enters, in both branches and in
every instance (interface specification, section 3). No configuration
changes the latency. The DAC branches stay aligned as long as every
instance receives its samples at the same edge.

9 Configuration lane
====================

``cfg_in`` can be driven to all 16 instances in parallel, because each
instance decodes only the packets that carry its own instance number.
There is no broadcast number, so a setting for every instance takes one
packet per instance.

``cfg_out_data`` is 0 while ``cfg_out_valid`` is 0, so the 16 response
lanes can be combined by OR at the top. This works only while one instance
at a time is responding. The host must therefore send a read request to an
instance only after the previous response, from any instance, has ended.
Response lengths and timing are given in the interface specification,
section 5.2. An instance drops and counts a read that reaches it during
its own response, but nothing detects two instances responding at once.

10 Instance number
==================

``cfg_instance_id`` must be tied by the chip to a different value from 0
to 15 at each instance, with tie cells. Its four pins are in west slots 50
to 53. It is timed as an ordinary input, so no timing exception is needed.
The value can be checked by reading IDENT, whose bits 3:0 return it. It
must not change while the macro is out of reset.

11 Scan
=======

Each instance has 16 scan chains, from ``scan_in[c]`` to ``scan_out[c]``.
The chains are stitched after placement, in placement order, and hold
no SRAM. In run 7 the 13,497 scan flops made
chains of 844 flops (0 to 8) and 843 flops (9 to 15). The test enable of every
clock gate is driven by ``scan_en``, so gated flops shift as well. Shift
runs at 100 MHz on ``clk`` with ``scan_en`` at 1, and ``scan_en`` must be
held at 0 in functional operation.

Every scan flop is an SDFH, which has only a QN output, so every stage of
a chain inverts. Timing repair can also put buffers and inverters between
two links. A chain with an odd number of inversions returns its input
inverted, and the pattern tool must take the parity of each chain from
the hand-off netlist. The scan shift simulation traces every chain of the
final netlist and shifts a pattern through it with the traced length and
parity (Martingale-CFR verification plan, section 7.2). The README gives
the lengths and parities of the release run.

12 Typical-only SRAM views
==========================

The fakeram7 Liberty views are typical only. Every SRAM timing arc at SS
and FF is therefore an estimate, and the constraints of both modes derate
the SRAM arcs by 10% instead of the 5% of the cells. No port path passes
through an SRAM, so the port arcs of the Liberty views do not rest on
these estimates. The macro's internal timing does.

The SRAM power is taken as the Liberty power of each SRAM plus 2 mW per
fakeram7_64x28 and 5 mW per fakeram7_128x64. The macro's power and its
IR drop are therefore estimates as well.

13 Figures for the chip
=======================

The limits that concern the chip are listed below. The README gives the
measured figure of each for the release run.

.. table:: Limits for the chip

   ==============================================  ========================
   Item                                            Limit
   ==============================================  ========================
   Clock insertion delay at SS                     350 ps
   Clock skew at SS                                80 ps
   Latency, every branch and instance              53 clocks, fixed
   Static IR drop, each of VDD and VSS             2% of the supply
   Liberty against flat port slack                 10 ps at SS, TT and FF
   ==============================================  ========================

The latency is the ``latency_clocks`` figure of the testbench.

13.1 Datasheet of run 8
-----------------------

The figures below were measured on run 8, rebuilt from synthesis with
the RTL of commit a7eb127, the layout flow of commit 7b751bd and the
sign-off of commit e0188e6. Clock figures at TT and FF are the sign-off's
mean arrivals at the registers. Port slack is the flat routed netlist's
under the port budgets of the specification, section 6.2, the worst
port of each interface.

.. table:: Measured figures, run 8

   ==============================================  ===============================
   Item                                            Run 8
   ==============================================  ===============================
   Latency, port to port, both branches            53 clocks in every bench run
   Clock insertion delay at SS, own report         289.2 ps (extracted)
   Clock skew at SS, own report                    47.5 ps
   Clock mean arrival at SS, TT, FF (sign-off)     239.6 ps, 182.3 ps, 152.4 ps
   Clock skew at SS (sign-off), clock slew at TT   31.9 ps, 26.3 ps
   Setup slack at SS, func                         +0.7 ps
   Hold slack at FF, TT, SS                        +3.3 ps, +8.9 ps, +16.8 ps
   Port slack at SS, setup and hold                tx inputs +55.7 ps, +53.0 ps;
                                                   configuration inputs +82.6 ps,
                                                   +30.5 ps; tx outputs +180.9 ps,
                                                   +91.0 ps; configuration outputs
                                                   +215.4 ps, +138.9 ps
   Port hold slack at FF                           +8.0 ps (configuration inputs),
                                                   +14.5 ps (tx inputs)
   Power at TT on the workload                     107.6 mW, 49.5 mW in SRAMs
   Leakage at TT on the workload (run 15)          1.32 mW of the 107.6 mW
   Leakage at SS without activity (run 15)         2.91 mW, estimate (1.28 mW at
                                                   TT the same way), 1.03 mW of it
                                                   in the typical-only SRAM views
   Static IR drop at TT, VDD and VSS               1.04%, 1.03%
   Liberty views against flat port slack           0 of 204 ports outside 10 ps
                                                   at SS, TT and FF (largest 6.1 ps)
   Cells after synthesis, routed                   97,821, 106,513 and 8 SRAMs
   Threshold flavours, routed cells                10.4% SLVT, 4.4% RVT, 85.2% LVT
   Die, pin grid                                   189.972 × 135.0 µm, 87 slots
                                                   at 1.472 µm on east and west
   ==============================================  ===============================


14 Revision 1
=============

Revision 1 adds READ_CLEAR (opcode 0x6) and a revision field in IDENT
(interface specification, sections 6 and 6.1). It is built as an ECO on
the layout of release 1.1: 468 gates are added at the D pins and reset
inputs of the counters and in the packet parser, no cell of release 1.1
is moved, and one (branch 1's reset register) is swapped to SLVT in
place (runs 14 and 15). Revision 1 is release 1.2 (commit 68e43ea), signed
off in run 15. The changes for software and for the chip are listed
below.

.. table:: Changes in revision 1

   ==========================  ==============================================
   Item                        Change
   ==========================  ==============================================
   IDENT bits 11:8             read 1 (0 in release 1.1)
   Opcode 0x6                  READ_CLEAR of one register, answered as
                               READ_REG. Release 1.1 drops it and counts it
                               in PACKET_ERRORS, so software reads IDENT
                               first.
   Netlist, SPEF, Liberty      new, from the revision 1 database
   GDS                         new, from the revision 1 database
   LEF                         same size, pins and metal obstructions. The
                               threshold-implant obstructions follow the
                               new and swapped cells.
   Pins, pin order             unchanged (identical pin-order files)
   Outline, supply pins        unchanged
   Port budgets, latency       unchanged
   ==========================  ==============================================

``make signoff`` writes the views of both. Those of release 1.1 are in
``build/flow/views/`` and those of revision 1 in ``build/rev1/flow/views/``.

14.1 LEF and pin order of the two levels
----------------------------------------

The abstracts of run 15 were compared by section with the commands
below. Each line of a LEF is tagged with its pin or obstruction section
and its layer, so that a difference names where it lies.

::

   tag() { awk '/^ *PIN /{s="PIN "$2} /^ *OBS/{s="OBS"} /^ *LAYER /{l=$2}
                /^ *(SIZE|ORIGIN|FOREIGN|CLASS)/{print "HDR", $0; next}
                {print s, l, $0}' "$1"; }
   tag build/flow/views/cfr.lef      > r11.txt
   tag build/rev1/flow/views/cfr.lef > r12.txt
   diff r11.txt r12.txt | grep '^[<>]' | awk '{print $1, $2, $3}' | sort | uniq -c
   cmp build/flow/views/cfr_pins.txt build/rev1/flow/views/cfr_pins.txt

.. table:: LEF differences, release 1.1 against revision 1 (run 15)

   ====================================  ===========  ===========
   Section and layer                     Release 1.1  Revision 1
   ====================================  ===========  ===========
   Header: class, origin, size           same         same
   Pins: 2,122 lines, every layer        same         same
   Obstructions, metal and vias          same         same
   Obstructions, LVTN and LVTP           42 lines     49 lines
   Obstructions, RVTN and RVTP           8 lines      10 lines
   Obstructions, SLVTN and SLVTP         31 lines     37 lines
   ====================================  ===========  ===========

The implant obstructions follow the new cells and the swapped ones. The
pin-order files are identical (``cmp`` prints nothing). A chip that
placed release 1.1 takes revision 1 in the same place with the same pin
access and routing.
