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

The Makefile is to build every view from the routed database. The flow
ends at detailed placement today, so none of these views exists yet. The
views are listed below.

.. table:: Hand-off views

   ===============  ============================================================
   View             Contents
   ===============  ============================================================
   LEF              outline, signal pins, M7 supply pins, obstructions on M1
                    to M7 with the reserved M7 bands left free
   GDS              full layout, SRAM and standard cell masters by reference
   Netlist          Verilog of the scan-inserted, routed design
   Liberty          timing models at SS (0.63 V, 100 °C), TT and FF
   SPEF             extracted parasitics of the routed design
   SDC              constraints of the modes ``func`` and ``shift``
   Pin-order file   edge, slot, layer and offset of every pin
   ===============  ============================================================

At every port the slack of the Liberty model agrees with the extracted
timing of the macro within 10 ps at each of the three corners.

3 Placement and pins
====================

The instances are stacked in one column at the same x, with the same
orientation. The west and east edges share one grid of 87 pin slots at a
pitch of 1.472 µm, and every east pin has the slot and layer of its west
counterpart. Each branch bus therefore runs straight across the column
from the interpolator to the framer, on M4 and M6 alternately. The four
slots of ``cfg_instance_id`` are empty on the east edge. The slot of every
bit will be given in the pin-order file, and ``flow/io_pins.tcl`` sets it.

The north pins are on M5. ``clk`` is at the centre of the north edge.

4 Routing over the macro
========================

The macro uses M1 to M7 for signals. It leaves one third of the M7 tracks
free of every shape for array wiring, in bands that repeat every 150 M7
tracks (9.6 µm), as described in the specification, section 5.5. Counted
from the macro origin, band p covers the M7 track centres from
0.016 + 9.6 p µm to 3.152 + 9.6 p µm. The macro origin must be
placed on the chip's M7 track grid so that these tracks line up. M8 and M9
are left to the chip.

5 Power
=======

The supply pins are the M7 straps of ``VDD`` and ``VSS``, one pair in
every 9.6 µm period, over the full height of the macro. The chip's M8
straps must cross them at a pitch of at most 10 µm per net, with a via
stack at every crossing. The IR analysis of the macro takes its power
sources only at these crossings. In the layout of run 5 the ``VSS`` straps
are centred at x = 4.544 + 9.6 p µm and the ``VDD`` straps at
x = 7.744 + 9.6 p µm from the macro origin. That is 0.272 µm west of the M7
tracks that the specification plans, with the two nets in the other order,
and is listed as open in ``signoff/pending``. The reserved bands are not
affected. If the chip's M8 pitch is coarser, the
macro's IR result no longer holds and must be rerun with the chip's
pitch.

The chip gives this macro a static IR drop of 2% of the supply per rail,
measured from the M8 crossings to the cells. The drop of the chip's own
grid down to M8 adds to it and belongs to the chip's budget.

6 Clock
=======

The chip balances one clock tree across all 16 instances. The macro's own
tree is built from the ``clk`` pin and its insertion delay is part of the
Liberty model. The chip must balance to the macro's registers, so that
their mean clock arrival matches that of the interpolator and framer
registers. The port budgets of 330 ps at the inputs and 370 ps at the
outputs hold only under that condition.

7 Latency
=========

Every sample leaves 53 clocks after it enters, in both branches and in
every instance (interface specification, section 3). No configuration
changes the latency. The DAC branches stay aligned as long as every
instance receives its samples at the same edge.

8 Figures for the chip
======================

The limits and the figures measured on the routed macro are listed below.

.. table:: Limits and measured figures

   ==============================================  ==========  ==========
   Item                                            Limit       Measured
   ==============================================  ==========  ==========
   Clock insertion delay at SS                     350 ps
   Clock skew at SS                                80 ps
   Latency, every branch and instance              53 clocks
   Static IR drop, VDD                             2%
   Static IR drop, VSS                             2%
   ==============================================  ==========  ==========

The measured figures come from the run records in ``runs/``. The latency
is the ``latency_clocks`` figure of the testbench.

9 Reset
=======

``rst_n`` is synchronous to ``clk`` and is timed like any other input. It
must be low for the shortest pulse of the interface specification,
section 4, and inputs are ignored until the first accepting edge given
there. All 16 instances should be released at the same edge, so that
their first valid outputs coincide. A reset in mid-traffic loses the
samples in flight and any packet that has not completed.

10 Configuration lane
=====================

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

11 Instance number
==================

``cfg_instance_id`` must be tied by the chip to a different value from 0
to 15 at each instance, with tie cells. It is timed as an ordinary input,
so no timing exception is needed. The value can be checked by reading
IDENT, whose bits 3:0 return it. It must not change while the macro is out
of reset.

12 Scan
=======

Each instance has 16 scan chains between ``scan_in`` and ``scan_out``.
``scan_en`` must be held at 0 in functional operation. Shift runs at
100 MHz on ``clk``. Every flop of a chain inverts, as described in the
specification, section 4.3.
