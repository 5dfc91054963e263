.. ------------------------------------------------------------------
.. design_review.rst : review findings and their fixes
.. ------------------------------------------------------------------

==============================
Martingale-CFR design review
==============================

1 First round
=============

The plan was reviewed before any design work by reviewers who had no part
in it and received only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets, and reported only
faults that they could show with a failing case. Every fix below is now in
the specification, the interface specification or the data path
arithmetic.

The findings of the first round are listed below. A covering run is
named by its test (``+test=NAME``) in the Martingale-CFR test plan.

.. list-table:: First round
   :header-rows: 1
   :widths: 7 35 9 32 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for no change
     - Covered by
   * - DR-1
     - A peak that found no engine, x = (20000, 20000) at T_amp = 16384,
       was clipped per component to (16384, 16384), a magnitude of 1.41 T
       (+3 dB). Clipping per component also turned the phase of
       (25000, 10000).
     - serious
     - The clip is the gain r = T/\|x\| inside the minimum of the gains,
       so the magnitude is limited to T and the phase is kept. It is
       counted when r is below the window gain. r is delayed 37 stages
       with the sample. The accuracy of r is that of one Newton step: at
       T_amp = 16384 a clipped sample leaves between 6.8 LSB below and
       1.05 LSB above T, and the DR-1 sample leaves 0.4 LSB below it.
     - engine_exhaustion
   * - DR-2
     - The stage budget left out the SRAM's own clock edge. The address
       registered at edge 12 is sampled at 13 and the data captured at
       14, so tap 32 met sample n + 1 and \|y[n]\| left 40 LSB above T.
     - serious
     - The read takes two edges, the gain of tap 32 is ready at edge 48,
       the delay line has 48 stages, the minimum is taken at edge 49 and
       the latency is 53 clocks (specification, section 2.1).
     - isolated_peak
   * - DR-3
     - Gated groups (configuration registers, meters, histogram low
       counters) received no clock during reset because their enables
       were 0. They left reset with random contents, and bins read up to
       1,023 with no sample.
     - serious
     - The enable of every clock gate includes the local reset. The
       shortest reset pulse is the reset tree depth plus two clocks.
     - four-state reset simulation, reset_traffic
   * - DR-4
     - A silent interval gave T = 0 and muted the next interval. Ratio 4.5
       on a full-scale tone overflowed a 32-bit T_pow. A manual write
       after reset waited 2^N samples.
     - serious
     - FLOOR register, T_pow saturated at 2^32 − 1 and T_amp at 65,535.
       Manual writes and mode switches act at the next sample. Reset
       leaves both branches disabled and restarts the interval counts.
     - threshold_adapt, mode_switch
   * - DR-5
     - Packets had no framing. A reset in the middle of a 130-word window
       load left tap data parsed as headers in all 16 instances.
     - serious
     - A packet is one unbroken run of ``cfg_in_valid``. The parser waits
       for ``cfg_in_valid`` low after reset and after a bad length, and a
       bad packet is dropped and counted.
     - packets
   * - DR-6
     - The rule of taking the engine count nearest 52,000 cells picked 2 on
       the plan's own estimate (50,300 cells against 55,100 for 3) and
       dropped two of the eight SRAMs.
     - serious
     - The count is judged on cells and SRAMs together. 3 is kept unless
       its logic-cell count is more than one engine step of 4,800 cells
       from 52,000.
     - first synthesis count, recorded in the specification, section 7.2
   * - DR-7
     - A stage of 650 ps of logic does not fit the period once setup
       uncertainty, clock to QN, setup, 5% derate and up to 80 ps of skew
       are taken out.
     - serious
     - Every unit is pipelined to about 560 ps of cell and wire delay at
       SS (specification, section 6.1).
     - placed timing run at SS with scan, clock gates, OCV and
       uncertainty, run record in ``runs/``
   * - DR-8
     - An engine reclaimed in the clock after its tap 63 read loaded the
       new depth before tap 63 was multiplied, a gain error of up to
       79 LSB.
     - minor
     - The depth travels with each tap through the multiply stages.
     - isolated_peak
   * - DR-9
     - Histogram steps taken from the next three bits were linear, not
       logarithmic (0.51 to 0.28 dB wide). An octave equal to the
       leading-one position needed 256 bins, and p_y = 2^30 wrapped to
       bin 112.
     - minor
     - The octave is the leading-one position less 15, p_y = 2^31 counts
       in bin 127 and p_y below 2^15 in bin 0. Steps are found from the
       constants 256 × 2^(k/8).
     - histogram
   * - DR-10
     - The intervals of both branches ended in the same clock and asked
       for the one sequential square root at once.
     - minor
     - Both requests are held and served one after the other.
     - threshold_adapt
   * - DR-11
     - A meter read arriving three clocks into a histogram response had
       no defined outcome, and a 48-bit meter read could straddle an
       interval copy.
     - minor
     - One response is in flight at a time. A request during a response
       is dropped and counted. Values are captured in the clock in which
       the request is accepted.
     - readback
   * - DR-12
     - With 87 west pins and 83 east pins each spread evenly, counterparts
       differed in offset by up to 3.2 µm and the buses were not
       straight. The ``clk`` pin at the north centre was under a window
       SRAM.
     - minor
     - One grid of 87 slots on both edges, with the four cfg_instance_id
       slots empty on the east edge. The SRAM row leaves a gap at the
       north centre for ``clk`` and the root buffer.
     - ``flow/check_floorplan.py`` (pin sides, offsets, layers)
   * - DR-13
     - The macro took the whole IR-drop budget of 2% with ideal feeds,
       although the drops of the levels add.
     - minor
     - No change to the budget, because the hand-off requirements give 2%
       to this macro. The feeds are limited to the points where the
       chip's M8 straps cross the M7 pins, at the pitch stated in the
       integration notes.
     - ``signoff ir`` with power sources at the M8 crossings

The review also recomputed the following and found that they close: the
threshold widths, the 48-bit meters, the 64-bit bins, peak spacing with
registered free flags, histogram flush capacity, area and outline (54.2%
at 1.41:1), the width of the SRAM row, the SRAM read path, the port
budgets counted from the mean clock arrival, the latency, vertical routing
demand and the scan chain lengths.

2 Second round
==============

A second round found the cases below. Each fix is now part of the
interface specification.

.. list-table:: Second round
   :header-rows: 1
   :widths: 7 35 9 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - In adaptive mode the threshold was undefined until the first
       adapted pair existed.
     - serious
     - The reset pair is (65,535², 65,535). A switch to adaptive mode
       keeps the pair in use until a pair computed while in adaptive mode
       exists (interface specification, section 7).
     - mode_switch
   * - R2-2
     - A window load packet cut short after some of its writes had been
       made left a partly written window.
     - serious
     - A write packet carries one register or one SRAM word. It is held
       and committed only when ``cfg_in_valid`` falls at the length its
       opcode states (interface specification, section 5).
     - packets
   * - R2-3
     - The first packet after reset could be lost, or a payload word of a
       packet running across the reset could be taken as a header.
     - serious
     - The parser samples ``cfg_in_valid`` at the last ignored edge and
       accepts a header at the first accepting edge only if it was low
       (interface specification, section 4).
     - packets, reset_traffic
   * - R2-4
     - A change of N during an interval made the threshold unit divide the
       sum by the wrong count.
     - serious
     - N is latched at the first valid sample of each interval and passed
       with the sum (interface specification, section 7).
     - threshold_adapt
   * - R2-5
     - Nothing selected or held the window shape, so the second stored
       shape could not be used.
     - minor
     - The shape bit is in CONTROL and is latched at the claim for all 64
       taps (interface specification, section 6, and the data path
       arithmetic, section 4).
     - shapes

3 Revision 1
============

The read-and-clear rules of revision 1 (interface specification, section
6.1) were reviewed before the RTL change by a reviewer who had no part in
them. The reviewer worked cases edge by edge against the parser and
response unit of release 1.1, and ran three of them in a short simulation
of the configuration unit. The findings and their fixes are listed below.
The covering runs are those of the revision 1 testbench.

.. list-table:: Revision 1
   :header-rows: 1
   :widths: 7 35 9 32 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for no change
     - Covered by
   * - RC-1
     - The clear rule took the register's value at edge E + 1, which is
       the value held just before that edge. An event counted at edge
       E + 1 was then lost, and with a sample clipped at every edge a
       READ_REG at E + 9 after a READ_CLEAR of SAMPLES_CLIPPED returned 8
       instead of 9.
     - moderate
     - The register is loaded with the value it would take at edge
       E + 1, its own event included, less the response value, modulo 4.
     - read_clear
   * - RC-2
     - The shared counters carry into their high half through a flag set
       at a low half of 0xFFFF. A clear of the value alone left the flag
       set, and the next error read 0x0001_0001.
     - moderate
     - The clear also resets the flag. The rule says so.
     - read_clear
   * - RC-3
     - A one-word READ_CLEAR whose header is at edge k + 3 completes at
       k + 4, outside the stated reset window, yet it is lost.
     - minor
     - The reset row names every packet with a word on the lane from L to
       k + 3.
     - read_clear
   * - RC-4
     - The rows for READS_DROPPED and PACKET_ERRORS named the edge at
       which an error is counted, which the specification does not state,
       so a testbench could not check them.
     - minor
     - The rows state the outcome by packet order instead.
     - read_clear
   * - RC-5
     - Every run reads IDENT at its end and expects revision 0, and the
       reset simulation expects IDENT without a revision field. The
       packets run's three-word opcode 0x6 packet is still dropped and
       counted once in revision 1, but as a too long READ_CLEAR rather
       than as an unknown opcode.
     - minor
     - The model takes the revision from each case. Every run of
       revision 1 uses a twin of its release 1.1 case generated at
       revision 1, and the reset simulation of revision 1 expects the
       field. The short and long 0x6 packets at count registers are sent
       by the read_clear run.
     - every revision 1 run, reset simulation of revision 1
