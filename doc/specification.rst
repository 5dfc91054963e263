.. ------------------------------------------------------------------
.. specification.rst : design, floorplan and budgets of the cfr macro
.. ------------------------------------------------------------------

=============================
Martingale-CFR specification
=============================

1 Design
========

Martingale-CFR is a transmit crest-factor reducer for the front end of a
32T32R radio unit. It is hardened as one flat ASAP7 macro, whose level and
top module are both ``cfr``. The chip places 16 copies in a column. Each
copy serves two transmit branches between the interpolator on its west side
and the DAC framer on its east side, takes one complex sample per branch at
every edge of the 1228.8 MHz clock, and returns it 53 clocks later.

Peaks whose power exceeds a threshold are cancelled by raised-cosine gain
dips. Each dip comes from a window engine that scales a stored window by
the depth of the peak. A peak that finds no free engine is left to a hard
clip at the threshold, which keeps the phase of the sample and is counted.
Meters, histograms and an adaptive threshold complete the branch.

The macro contains 97,821 standard cells after synthesis, against a
planned 52,000, and eight SRAM macros of the ASAP7 platform. There are six
fakeram7_64x28 window memories (three engines per branch) and two
fakeram7_128x64 histogram memories (one per branch). The number of
engines per branch is the parameter ``ENGINES`` in ``cfr_pkg``. It may be
2 to 4 and is 3, as section 7.2 derives.

The macro is not partitioned. Its cells route flat in one run of the
flow, and a flat design gives both branches one latency by construction.

The ports, reset timing, packets, registers and threshold rules are given
in the interface specification. Every operation on data is defined bit for
bit in the data path arithmetic. This document does not repeat them.

2 Data path
===========

One branch is the module ``cfr_branch``, instantiated twice with no
parameter override. Every stage advances at every edge, so the latency is
fixed by the structure and does not depend on data, configuration or
traffic.

2.1 Stage budget
----------------

The budget below counts edges after the input register captures sample n
(edge 0). The peak path computes the depth of a peak and starts its window,
while the sample itself waits in the delay line for the tap at the centre
of its window.

.. table:: Stage budget of one branch

   ==========================================  ======  =============
   Step                                        Clocks  Ready at edge
   ==========================================  ======  =============
   Input register                              0       0
   Power p = I² + Q²                           2       2
   Local maximum, waits for p[n + 1]           2       4
   Normalise p and look up the seed            2       4
   Newton step                                 4       8
   Clip gain r and depth d                     3       11
   Claim engine, register SRAM address         1       12
   SRAM read, data register captures rd_out    2       14
   Product d × w[t] and gain g                 2       16
   Half window, tap 32 reaches sample n        32      48
   Minimum of the active gains and r           1       49
   Gain multiply                               2       51
   Round half up and saturate                  1       52
   Output register                             1       53
   ==========================================  ======  =============

The seed lookup runs in parallel with the local maximum, from edge 2. The
SRAM is synchronous, so a read costs two edges. The address is registered
at edge 12, the macro samples it at edge 13, and the data register captures
``rd_out`` at edge 14.

Tap t of a window lands on sample n − 32 + t. The gain of tap 0 of the
window of peak n is ready at edge 16, so the gain of tap 32 is ready at
edge 48, where it must meet sample n. The sample delay line therefore has
48 stages, and the clip gain r, which is ready at edge 11, is delayed by 37
stages so that both join the minimum at edge 49. The output register is loaded at edge
53, which is the latency. Seven clocks remain under the limit of 60. They
may be spent only on retiming that placed timing asks for, and every
branch and instance must keep one latency.

3 Units
=======

Every unit below is one module in one file. SRAMs and clock gates are
placed behind wrappers.

3.1 Power
---------

``cfr_power`` forms p = I² + Q² for every sample in two stages. A sample
with valid low has been forced to zero at the input register, so it enters
the detector and the meters as zero power.

3.2 Peak detector
-----------------

``cfr_peak_detect`` applies the peak rule of the data path arithmetic,
section 2, one sample after p arrives, because the rule needs p[n + 1].
The threshold pair of each sample is captured with it at the input
register and carried through the detector and the reciprocal square root
to edge 11. From there the clip gain r carries its effect to the output.

3.3 Reciprocal square root
--------------------------

``cfr_rsqrt`` computes r and d for every sample, as in the data path
arithmetic, section 3. Normalisation and two 48-entry tables take two
stages. The tables hold the seed y0 and its scaled square t1, so the
Newton step has two multiplies in a chain, each split into two registered
partial products and their sum, and takes four stages. The product
T_amp × y1 is formed the same way in two stages, and the shift and the
limit to 1.0 take the last.

3.4 Engine allocation
---------------------

``cfr_engine_alloc`` claims the lowest-numbered free engine in the clock in
which the depth of a qualified peak is ready (edge 12). It works from
registered free flags. This is sufficient because two peaks are at least
two samples apart, so a claim has updated the flags before the next peak
can ask. A peak with no free engine increments PEAKS_MISSED and claims
nothing.

3.5 Window engines
------------------

There are ``ENGINES`` instances of ``cfr_window_engine`` per branch, each
with its own ``cfr_window_ram`` (fakeram7_64x28). The claim stores the depth
and the shape bit of the peak. A 6-bit tap counter then reads words 0 to 63,
one per clock, and the engine forms one gain per tap (data path
arithmetic, section 4). The shape bit is held for all 64 taps, so a write
to CONTROL during a window does not change it.

The depth travels with each tap through the multiply stages. The engine is
free again in the clock after its tap 63 read, and a new claim at that
clock cannot change a gain that is still being multiplied.

All engines of a branch hold identical SRAM contents. A window write is
accepted only while the branch is disabled and its engines are idle
(interface specification, section 5.1), because the single port of each
SRAM is otherwise taken by tap reads.

3.6 Gain combiner
-----------------

``cfr_gain_combine`` takes the minimum of the active engine gains and the
clip gain r of the sample, and multiplies it into the delayed I and Q
(data path arithmetic, section 5). The clip is a gain because
``clip(x · g) = x · min(g, T/|x|)`` in exact arithmetic. The magnitude is
therefore limited to T and the phase is kept, and a peak that found no
engine leaves at T. The product is rounded once, after the minimum.

3.7 Delay lines
---------------

``cfr_delay_line`` holds I and Q (32 bits) for 48 stages and r (16 bits)
for 37 stages, as derived in section 2.1. The valid, enable, histogram
enable and interval marker bits of each sample travel beside it in the
branch's control pipeline. The data flops have no reset. The valid flops
are reset.

3.8 Meters
----------

Each branch has two instances of ``cfr_power_meter``, one on p before the
limit and one on p_y after it (data path arithmetic, section 6). An
interval holds at most 2^16 samples of at most 2^31, so the sum is below
2^47 and the 48-bit accumulator never overflows. The interval length N is
latched at the first valid sample of each interval and passed to the
threshold unit with the sum, so that every interval is summed and divided
with one N.

3.9 Histogram
-------------

``cfr_histogram`` sorts the post-limit power into 128 bins (data path
arithmetic, section 7). The platform offers only a single-port
fakeram7_128x64, which performs one read or one write per clock, so a
read, increment and write of the SRAM at every sample cannot be built.
Each 64-bit count is therefore split into three parts:

- an 8-bit low counter per bin in flops, which takes the increment of every
  sample
- a 2-bit pending count per bin in flops, which is raised by the carry out
  of the low counter
- the high part in the SRAM, a multiple of 256

A flush unit adds 256 times the pending count of a bin to its SRAM word by
a read, an add and a write. The pending count is taken when the flush is
granted and cleared in the same clock, so carries that arrive during the
flush are kept for the next one. A bin whose flush is in flight is not
granted again until its write is done. A readback returns the SRAM word
plus 256 times the pending count plus the low counter, including any
amount still in flight, as of the clock in which it issues the read.

A round-robin selector takes the whole pending count of one bin per flush
and marks the bin busy until the flush is written. A busy bin is not taken
again, so at most one flush per bin is in flight and no flush reads a word
that an older flush has yet to write. The flush reads the SRAM word, adds
256 times the pending count one clock after the data is captured, and
writes the sum back. At most two flushes are between their read and their
write.

The SRAM has one port. Its use in each clock is granted in the order
below.

.. table:: SRAM port priority

   ========  ================  ==============================================
   Priority  User              Condition
   ========  ================  ==============================================
   1         readback          read captured at the previous edge
   2         flush read        a bin is taken and fewer than two flushes wait
   3         flush write       a flush sum is ready
   4         clear sweep       sweep running
   ========  ================  ==============================================

A flush read at edge a can be written at edge a + 3 at the earliest. With
two flushes in flight the port alternates between reads and writes, so a
flush costs two port clocks.

A readback issued at edge t returns the count of the bin as it stands after
edge t, with the data 4 clocks later. A flush of the same bin that was
taken but not yet written is added from the flush pipeline, and a word that
the clear sweep has not reached counts as zero. The sweep writes zero to
one word per free port clock, from bin 0 upward, and flushes are held
until it ends. A clear during a sweep restarts it from bin 0.

3.9.1 Pending count bound
~~~~~~~~~~~~~~~~~~~~~~~~~

No pending count exceeds 2 for any input sequence, so the 2-bit count
never overflows. The bound rests on three conditions. At most one bin is incremented per
clock. At most one readback is issued in any four consecutive clocks,
which is the rate of a READ_HIST response. Reset and clear zero every low
and pending count, so that no bin starts near a wrap.

Sweep. A sweep needs 128 free port clocks. At least 3 of any 4 consecutive
clocks are free of readbacks, so it ends within 171 clocks. Every low
count is zero when it starts, and a bin needs 256 increments to wrap, so
every pending count stays zero while the sweep runs. Holding the flushes
for the sweep costs nothing.

Port use. Call a backlog an interval in which the take register stays
full. A free port clock stays unused in a backlog only if the two clocks
before it both held flush reads, and that needs an empty flush pipeline.
The pipeline count falls only through a write, and a write is granted only
when two flushes are in flight, so the pipeline never empties during a
backlog. The first F free clocks of a backlog therefore hold at least
(F − 3) / 2 flush reads.

Waiting time. Let bin b become eligible at edge e, that is pending and not
busy. The round robin takes every other bin at most once before b, and
each take happens at the edge of a flush read, so b is taken by the 128th
flush read after e. That needs at most 2 × 128 + 3 = 259 free clocks,
which fit in 346 clocks at the readback rate above. A busy bin is written
within 16 clocks of its take, because its read waits behind at most two
writes and its write behind at most one write and two readbacks. Bin b is
therefore taken within D = 362 clocks of the edge at which its pending
count leaves zero.

Bound. Two wraps of one bin are 256 increments apart and therefore at
least 256 clocks apart. A pending count of 3 needs three wraps without a
take in between, which spans at least 512 clocks, more than D. The pending
count never exceeds 2. Overflow would need four wraps, that is
D ≥ 768 clocks. Note that this margin holds even for one readback in every
two clocks, where the same argument gives D ≤ 534 clocks and a bound of 3.

The RTL asserts the bound at every carry, so every bench run checks it.
The worst case sets every low counter to 255, hits all 128 bins in 128
consecutive clocks, and then sends long runs of samples into single bins.
The histogram run of the test plan drives this case on a disabled branch,
whose samples pass unchanged.

3.10 Configuration handler
--------------------------

``cfr_config`` serves both branches and is placed in the centre band.
It parses packets from ``cfg_in`` (interface specification, sections 4 and
5), holds every write until its packet completes, and commits it at the
edge at which ``cfg_in_valid`` falls. A window write goes to every SRAM of
the target branch in the same clock.

A read captures the register value in the clock in which the request is
accepted. Only one response is sent at a time, and the response serialiser
drives ``cfg_out_data`` to zero between packets.

Revision 1 adds READ_CLEAR (interface specification, section 6.1). It is
decoded and answered as a READ_REG, and one clock after the request is
accepted a clear strobe goes from the handler to the one count register
that it names, together with the two low bits of the response value. The
counter loads the difference between its next value and those bits, so
the events of the two clocks between the capture and the clear are kept.
Revision 1 is built as an ECO on the layout of release 1.1 (section 8).

3.11 Threshold unit
-------------------

``cfr_threshold`` serves both branches and computes the adaptive
threshold pair of the interface specification, section 7. It latches
RATIO and FLOOR when the interval sum arrives from the pre-limit meter,
which sets the edge given there. The division by 2^N is a shift by the N
that came with the sum. The ratio product is
saturated and compared with FLOOR, and T_amp is found by a sequential
square root with one register per result bit, 16 steps in all. A request
takes about 20 clocks. The requests of both branches in one clock are held
and served one after the other, branch 0 first, so both are done well
within the shortest interval of 256 samples. In manual mode T_pow is
formed from AMPLITUDE by a registered 16 × 16 multiply.

4 Clocking, reset and test
==========================

There is one clock, ``clk``, and no clock domain crossing. Functional mode
``func`` runs it at 813.8 ps with ``scan_en`` held at 0. Shift mode
``shift`` runs it at 10 ns with ``scan_en`` free, so that both the enable
paths and the shift paths are timed.

4.1 Clock gating
----------------

Every clock gate is a ``cfr_clock_gate``, the wrapper of the ASAP7
integrated clock gate. Its test enable is driven by ``scan_en`` so that
every gated flop shifts. The enable of every gate includes the local reset.
Without it, a gated group receives no clock during reset and leaves reset
with random contents.

The gated groups are listed below. The stream pipeline and the delay lines
run without a gate.

.. table:: Gated groups

   ===================================  ==============================================
   Group                                Enable, besides the local reset
   ===================================  ==============================================
   Each window engine                   claim, busy, or window write to its branch
   Each group of 16 histogram bins      a sample in one of its bins, or clear sweep
   Meters of a branch                   valid sample, or interval end
   Configuration registers              committed write
   Threshold unit                       pending request, busy, or manual write
   ===================================  ==============================================

4.2 Reset
---------

``rst_n`` is synchronous and active low. It is registered at the pin and
reaches the control flops through a pipelined tree of four register stages
in total. It resets valid bits, counters, state machines and configuration
registers, and no data flop. The stream output registers and the response
lane also take ``rst_n`` straight from the pin, so that no output is valid
in the four clocks that the tree needs. The shortest pulse is the tree depth plus two
clocks. The pulse length, the edges at which inputs are ignored, the first
accepted transfer and the state after reset are given in the interface
specification, section 4.

The macro has one clock domain, so ``rst_n`` resets all of it and there is
no partial reset.

4.3 Scan
--------

The macro has full scan in 16 chains of 843 or 844 flops each. Flops are
replaced by scan flops after synthesis and the chains are stitched in
placement order by a script on the placed database. The ASAP7 scan flop
has only a QN output, so every stage of a chain inverts. A bit shifted
through an odd number of flops arrives inverted, and the scan shift
simulation expects it so. The SRAMs are not part of any chain.

5 Floorplan
===========

5.1 Outline
-----------

The outline follows from the cell area of the first synthesis. The area of
standard cells and SRAMs divided by the core area is 54%, and the core is
1.4 times as wide as it is tall. The outline below comes from the
synthesis of run 3 (commit 29237db) and is fixed at RTL freeze (section
5.7). Since then the floorplan script sets the core (3,478 sites by 492
rows) and the die as numbers and no longer follows the netlist, and the
floorplan check fails on any other core or die.

.. table:: Outline

   ===========================================  ====================
   Item                                         Value
   ===========================================  ====================
   Standard cells after synthesis               12,223.9 µm²
   Six fakeram7_64x28, 14.63 × 6.00 µm each     526.7 µm²
   Two fakeram7_128x64, 16.72 × 21.60 µm each   722.3 µm²
   Core area at 54%                             24,949 µm²
   Core height, 492 rows of 0.27 µm             132.84 µm
   Core width, rounded to the site              187.81 µm
   Die, with a margin of 1.08 µm                189.97 × 135.00 µm
   ===========================================  ====================

The height of 133.5 µm that 1.4 : 1 gives is rounded to 492 rows. The row
count is kept at 4 modulo 8, so that the SRAM pins of both halves land on
M4 tracks, and the aspect ratio comes to 1.414.

5.2 Branches and centre band
----------------------------

Data flows from west to east. Branch 0 fills the north half and branch 1
the south half, as its mirror image about the horizontal centre line. Each
half contains, from west to east, the input registers, power, detector and
reciprocal square root, then the engines, then the gain combiner, clip and
output registers, with the meters and histogram logic around the histogram
SRAM. Input registers are placed at the west edge and output registers at
the east edge.

The configuration handler and the threshold unit are placed along the
horizontal centre line, between the configuration pins in the middle of
the west and east edges. No region fences them. The pins and the SRAMs
lead the placer, which is not timing driven.

5.3 SRAMs
---------

The SRAMs sit flush with the outer edge of their branch, the north edge for
branch 0 and the south edge for branch 1. The fakeram7 pins are on one
vertical edge on M4, which faces west in R0. The macros are therefore only
mirrored (R0, MY, MX, R180) and never rotated, with the pin edge toward the
logic that uses it.

The window SRAMs of a branch form one row at the centre of the edge,
divided by a gap of 8 µm at the centre. The north gap holds the ``clk``
pin and the clock root buffer, and the south gap is kept for symmetry.
Engines 0 and 1 lie west of the gap, back to back, and engine 2 lies east
of it. The SRAMs next to the gap have their pins toward it. The histogram
SRAM lies in the east third with its pins toward the west, 18 µm from the
east edge of the core so that the east pins beside it stay reachable.

The placement for ``ENGINES`` = 3 is given in the table below.

.. table:: SRAM placement

   ================  =========  =========  ================  ============
   SRAM              Branch 0   Branch 1   x range (µm)      Pins face
   ================  =========  =========  ================  ============
   Engine 0 window   R0         MX         61.73 to 76.36    west
   Engine 1 window   MY         R180       76.36 to 90.99    east, gap
   Engine 2 window   R0         MX         98.98 to 113.61   west, gap
   Histogram         R0         MX         154.17 to 170.89  west
   ================  =========  =========  ================  ============

The three window SRAMs span 51.9 µm, more than the middle third of
62.6 µm can hold with the gap at its exact centre and the two engines
west of it, so engine 0 starts about 2 µm west of the third. Every SRAM
has a placement halo of 2 µm, except on the side that touches the core
edge or a neighbouring SRAM.

5.4 Pins
--------

Both side edges use one grid of 87 pin slots, so that every east pin has
the offset and the layer of its west counterpart (``tx0_in_i[5]`` and
``tx0_out_i[5]``) and every branch bus runs straight across the column.
The slot pitch is the largest multiple of the 0.064 µm M6 pitch that fits
87 slots on the core height, 1.472 µm, and the grid of 126.6 µm is centred
on the edge. Slots alternate between M4 and M6, starting with M4 at the
north end, and an M4 slot moves to the nearest M4 track.

The groups are assigned to slots as in the table below, counted from the
north end. Each bus is placed with its most significant bit to the north.

.. table:: Side pin slots

   ========  ======================================  ====================================
   Slots     West edge                               East edge
   ========  ======================================  ====================================
   0 to 32   tx0_in_valid, tx0_in_i, tx0_in_q        tx0_out_valid, tx0_out_i, tx0_out_q
   33 to 49  cfg_in_valid, cfg_in_data               cfg_out_valid, cfg_out_data
   50 to 53  cfg_instance_id                         empty
   54 to 86  tx1_in_valid, tx1_in_i, tx1_in_q        tx1_out_valid, tx1_out_i, tx1_out_q
   ========  ======================================  ====================================

The configuration lanes occupy the middle of the edge, next to the centre
line. The script flow/io_pins.tcl sets the slot of every bit.

The north pins are on M5. ``clk`` is in the centre gap of the SRAM row.
``rst_n``, ``scan_en`` and ``scan_in`` run from west to east in the widest
gap west of ``clk``, and ``scan_out`` in the widest gap east of it, clear
of every halo.

5.5 Power grid
--------------

The grid is sized for the workload power that the sign-off counts at TT
(0.7 V): 108 mW in run 5, of which the eight SRAMs take about 50 mW
(their Liberty power at the workload's clock plus 2 mW for each
fakeram7_64x28 and 5 mW for each fakeram7_128x64). A window SRAM then
draws about 8 mA on each rail, through M4 supply rails of 0.096 µm, and
all six sit in the rows along the north and south core edges. The grid is
listed by layer below. M8 and M9 belong to the chip and are not used by
the macro.

.. table:: Power grid

   ======  ==========  ================================================  ==========
   Layer   Direction   Use                                               Pitch
   ======  ==========  ================================================  ==========
   M1, M2  horizontal  followpins along the rows                         0.54 µm
   M5      vertical    core straps, VDD and VSS pair                     5.4 µm
   M6      horizontal  core straps, VDD and VSS pair                     5.4 µm
   M5      vertical    over each SRAM, crossing its M4 supply rails      0.6 µm
   M6      horizontal  pairs over each window SRAM                       0.768 µm
   M6      horizontal  pairs over each histogram SRAM                    1.536 µm
   M7      vertical    macro supply pins, a group of four straps a net   9.6 µm
   ======  ==========  ================================================  ==========

The chip reserves one third of the M7 tracks across the macro for array
wiring. The macro divides its width into periods of 150 M7 tracks (9.6 µm
at the 0.064 µm pitch), counted from the west edge of the die, and leaves
the first 50 tracks (3.2 µm) of every period free of every shape, signal or
supply. With the partial period at the east end, 33.7% of the width stays
free. The width table of M7 ends at 0.544 µm, so each net is a group of
four straps of that width, centred on track 75 (VDD) and track 125 (VSS)
of each period, at tracks 75 ± 6 and 75 ± 19 and at 125 ± 6 and
125 ± 19. Spread over 38 tracks, a group overlaps both window SRAMs where
it falls on their shared edge. The reserved bands carry a routing
blockage during the flow and are free of obstruction in the LEF. The macro
routes signals on M1 to M7. The SRAM grids have no halo, because a halo
stops the straps of each of two abutting SRAMs short of the other, and
then neither reaches the M7 straps over their shared edge.

The static IR drop is limited to 2% of the supply per rail, which is
14.0 mV at 0.7 V. The analysis feeds each rail only at the points where
the chip's M8 straps, taken at a pitch of 10 µm per net, cross the M7
pins (VDD at y = 5 + 10 q µm, VSS at y = 10 + 10 q µm). The integration
notes state the assumed M8 pitch for the chip. The limit is shared along
the two worst paths as in the table below. Each row of window SRAMs lies
3 to 9 µm from the nearest crossing of one of its rails, so that rail's
current runs that far down the M7 group first.

.. table:: Drop budget per rail

   ================================================  ==========  ==================
   Part                                              Budget      At placement ¹
   ================================================  ==========  ==================
   SRAM: M7 group from the M8 crossing to the row    6.0 mV      5.7 mV
   SRAM: M6 pairs, M5 straps, vias, M4 rails         7.0 mV      6.1 mV
   Cells: M7, M6 and M5 straps, vias, M2 and M1      14.0 mV     8.4 mV ²
   ================================================  ==========  ==================

¹ OpenROAD's static analysis (``flow/ir_place.tcl``) on the legalized
global placement of the first run 6 attempt, at 108 mW with a uniform activity,
each SRAM at its Liberty power plus its adder, worst of VDD and VSS. The
SRAM feed was read with extra sources on the M7 straps over the south
window SRAMs. On the same placement the grid of run 5 reads 7.56% (VDD)
and 4.90% (VSS), where the sign-off read 4.69% and 3.01% on its routed
layout, so the analysis at placement reads higher than the sign-off.
² A clock gate of the threshold unit, which drives its whole gated clock
before the tree is built.

5.6 Clock tree
--------------

The clock tree is built from the ``clk`` pin at the north centre, with the
root buffer in the centre gap of the SRAM row. It uses SLVT buffers, and
clock wires are estimated with the RC of M5. The insertion delay must be
at most 350 ps at SS and the skew at most 80 ps, measured at every register
and SRAM clock pin. The tree builder would put the SRAMs on a tree of
their own, so their clock pins are taken off before the tree is built.
Each SRAM then gets a leaf buffer of its own, driven from the nearest net
of the register tree that drives leaf buffers.

An LVT tree reached 399 ps and 84 ps of skew at SS in the placement
estimate, against 350 ps and 71 ps in SLVT, for about 2,900 buffers (3%
of the cells). LVT is the main threshold voltage of the design. SLVT cells
may be used for the clock tree and for timing repair up to 25% of the cell
count.

5.7 RTL freeze
--------------

The RTL was frozen at commit 29237db. The die outline is fixed with it at
189.972 × 135.0 µm (25,646.2 µm²), the core at 187.812 × 132.84 µm, from
the synthesis of run 3 at 54% starting utilization and an aspect ratio of
1.414. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded in the run records.

.. table:: RTL changes after the freeze

   ==========  ===============================  ==========================================
   Run         Change                           Reason
   ==========  ===============================  ==========================================
   7           Histogram flush arbiter keeps    Worst setup path of runs 5 and 6 (−19.0 and
               the last grant as decoded masks  −17.5 ps at SS): the binary ``last_bin``
               (16 bins, 8 groups) in place     drove all 128 bin comparisons through four
               of the 7-bit ``last_bin``        buffers; 25 flops more per histogram, same
                                                grant order, outline unchanged
   8           Bit 0 of both masks and bit 1    The rtl check of run 7 could not pair the
               of the group mask no longer      merged register (``group_after[1]`` equals
               registers (constant, or equal    ``last_group[0]``) and failed; same flops
               to ``last_group[0]``)            after synthesis, laid out in run 8
   ==========  ===============================  ==========================================

6 Timing budget
===============

6.1 Register to register
------------------------

The period is 813.8 ps at SS (0.63 V, 100 °C) with 25 ps of setup
uncertainty, 8 ps of hold uncertainty and 5% OCV. The cell and wire delay
that one stage may use is derived below.

.. table:: Stage delay budget at SS

   ==============================================  ========
   Item                                            ps
   ==============================================  ========
   Clock period                                    813.8
   Setup uncertainty                               −25.0
   Skew allowance                                  −80.0
   Clock to QN of the launching flop               −78.0
   Setup of the capturing flop                     −25.0
   OCV derate, 5% of the period                    −40.7
   Left for cell and wire delay                    565.1
   ==============================================  ========

Every unit is pipelined to about 560 ps of cell and wire delay at SS. No
path is multicycle and there are no false paths in functional mode.

6.2 Ports
---------

An input has 330 ps outside the macro and an output 370 ps. Port budgets
are counted from the mean clock arrival at the macro's registers, which the
chip's balanced tree aligns with the registers of the interpolator and the
framer, so half the skew allowance applies. The budgets inside the macro
are derived below.

.. table:: Port budgets at SS

   ==========================================  ===========  ============
   Item                                        Input (ps)   Output (ps)
   ==========================================  ===========  ============
   Clock period                                813.8        813.8
   Delay outside the macro                     −330.0       −370.0
   Setup uncertainty                           −25.0        −25.0
   Half the skew allowance                     −40.0        −40.0
   Setup of the port register                  −25.0        0.0
   Clock to QN of the port register            0.0          −78.0
   OCV derate, 5% of the period                −40.7        −40.7
   Left for pin wire and buffers               353.1        260.1
   ==========================================  ===========  ============

Every input is captured by a register at the west edge and every output
leaves from a register at the east edge, with no logic between the pin and
the register, except on three paths. ``rst_n`` gates the D inputs of the
stream output registers and of the response lane registers at the east
edge. ``tx0_in_valid`` and ``tx1_in_valid`` gate the data of their input
registers, which force invalid samples to 0, and the interval count.
``cfg_instance_id`` is compared with ``cfg_in_data`` bits 15:12 ahead of a
register. These paths start at inputs and have the input budget of the
table, which covers their gates, and ``rst_n`` reaches the east-edge
registers within it.

6.3 SRAM read
-------------

A window SRAM read takes 218 ps from clock to ``rd_out`` at the macro pin.
The fakeram Liberty model is a typical-only abstract, so this figure and
every SRAM timing figure at SS or FF is an estimate. The constraints derate
the SRAM arcs by 10% instead of 5% to cover the missing corners. The
capture register must be placed within a few microns of the pins. The read
path is then about 300 ps, well inside the stage budget, and the rest of
the stage is left unused rather than filled with logic.

7 Size
======

7.1 Cells per unit
------------------

The macro contains 97,821 standard cells and eight SRAMs after synthesis,
against a planned size of about 52,000 cells and eight SRAMs. The counts
below come from the synthesis of run 8, which reads the RTL of commit
a7eb127 (section 5.7). Only the histograms differ from the frozen RTL of
run 6, by 210 cells less. Each unit is counted over its own module and every module below
it, in both branches. The plan estimated one branch, so its branch
figures are doubled here. Its estimates leave buffers out, so buffers and
inverters are counted apart. Most of the inverters follow the QN output
of a flop, because the ASAP7 flop has no Q.

.. table:: Synthesized cells per unit, both branches

   ==========================================  ========  ===========  ==========  ========
   Unit                                        Plan      Synthesized  Buffers,    Logic,
                                                                      inverters   flops
   ==========================================  ========  ===========  ==========  ========
   Input registers, interval count and power   3,400     7,854        1,418       6,436
   Peak detector and reciprocal square root    12,000    16,171       2,517       13,654
   Window engines and engine allocation        14,400    11,723       1,657       10,066
   Gain combiner                               6,000     9,812        1,585       8,227
   Delay lines                                 4,600 ¹   9,804        4,780       5,024
   Meters and post-limit power                 3,600     9,056        1,322       7,734
   Histogram                                   10,000    25,990       3,816       22,174
   Configuration, threshold and reset tree ²   2,500     7,411        1,627       5,784
   Total                                       56,500    97,821       18,722      79,099
   ==========================================  ========  ===========  ==========  ========

¹ Flops only. The delay lines hold 4,640 flops, and each drives an
inverter. ² Shared by both branches, with the 17 port buffers and tie
cell of the top level.

The macro holds 13,497 flops against the planned 10,500. The histograms
take the largest excess. The low and pending counts of their bins hold
2,560 of their 3,648 flops, and each count has its own increment and
enable logic, since the ASAP7 flop has no enable. Each branch forms the
post-limit power in a second power unit of 2,862 cells, which is counted
with the meters. The engines come in below their estimate.

7.2 Engine count
----------------

``ENGINES`` is chosen so that the macro comes nearest the planned size as
a whole, that is about 52,000 cells together with exactly eight SRAMs.
Only ``ENGINES`` = 3 gives eight SRAMs. One window engine, with its clock
gate, takes about 1,830 cells (1,590 without buffers and inverters).
``ENGINES`` = 2 would therefore give about 94,200 cells and six SRAMs.
Without buffers and inverters that is about 75,900 cells, still 23,900
above 52,000. ``ENGINES`` = 4 would give about 101,500 cells and ten
SRAMs. No engine count brings the cells near 52,000, so the SRAM count
decides and 3 is kept.

The plan kept 3 while the count without buffers and inverters stayed
within one engine step (4,800 cells) of 52,000. The count of 79,099 lies far outside
that band at every engine count, so the band cannot decide between them.
The choice was made at the first synthesis (run 1, 98,321 cells) and
holds for the frozen RTL.

8 Verification
==============

A bit-exact Python model of the branch and the configuration handler comes
before the RTL. It writes stimulus and expected outputs into
``tests/cases/``. The self-checking SystemVerilog testbench reads them and
checks every output sample, counter and response against the model. Every
run prints ``FIGURE latency_clocks``, and a sustained OFDM-like workload
also prints ``FIGURE throughput_gsps`` and gives the switching activity for
power. The runs and what each covers are defined in the Martingale-CFR test
plan.

Sign-off is ``signoff run signoff/cfr.toml`` against the limits in
``signoff/cfr.limits.toml``. The project's own scripts cover the targets
that sign-off does not measure:

- the SLVT share, utilisation and aspect ratio
- clock insertion delay and skew
- Liberty slack against extracted port slack at SS, TT and FF, within 10 ps
- a scan shift simulation through all 16 chains
- a four-state reset simulation in Icarus, in which no control output is
  unknown after reset
- the floorplan check of pin sides, offsets, layers, halos and macro
  orientation

None of these has been run at the time of writing. Results are recorded in
the run records in ``runs/``.

9 Revision 1
============

Revision 1 adds READ_CLEAR and the revision field of IDENT to release 1.1
as a functional ECO. The RTL, testbench and layout scripts of release 1.1
are unchanged, and make still rebuilds its final database. The RTL and
test changes are patches in ``eco/`` that make applies to a copy under
``build/rev1/``. The changed next-state logic is a block of gates
(``eco/rev1_logic.v``) between the existing registers: each changed
register keeps its flip-flop and incrementer, and gets one gate at its D
pin. The gates are mapped alone, built into release 1.1's final database
by ``flow/rev1_eco.tcl``, placed with every start cell locked, repaired on
their own nets and routed incrementally.

Revision 1 is signed off by ``signoff/cfr_rev1.toml``, which includes the
same limits, compares the layout with release 1.1's in a ``[frozen]``
table, and proves the gates against revision 1's own synthesis in the
equivalence check. Its goals are no start cell moved, at most 1,000 cells
added (about 1% of the 106,516 routed cells) and a latency of 53 clocks.
