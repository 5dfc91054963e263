.. ------------------------------------------------------------------
.. interface.rst : ports, packets and registers of the cfr macro
.. ------------------------------------------------------------------

=================================
Martingale-CFR interface
=================================

1 Conventions
=============

The macro has one clock, ``clk``, and every port is sampled or driven on
its rising edge. Edges are numbered. A value "at edge k" is the value that
a port holds just before rising edge k, so that an input at edge k is
captured by edge k. Every count of clocks in this document counts edges.

Numbers in the stream are two's complement. Gains and depths are unsigned
Q1.15, so that 32,768 is exactly 1.0. Window taps are unsigned Q1.13, so
that 8,192 is exactly 1.0.

2 Ports
=======

The ports are listed in the table below. Every input is synchronous to
``clk``.

.. table:: Ports

   ====================  ====  ====  =====  ============================================
   Port                  Dir   Bits  Edge   Use
   ====================  ====  ====  =====  ============================================
   tx0_in_valid          in    1     west   branch 0 sample valid
   tx0_in_i, tx0_in_q    in    16    west   branch 0 sample
   cfg_in_valid          in    1     west   configuration lane framing
   cfg_in_data           in    16    west   configuration lane word
   cfg_instance_id       in    4     west   static strap, compared with packet headers
   tx1_in_valid          in    1     west   branch 1 sample valid
   tx1_in_i, tx1_in_q    in    16    west   branch 1 sample
   tx0_out_valid         out   1     east   branch 0 sample valid
   tx0_out_i, tx0_out_q  out   16    east   branch 0 sample, 0 while tx0_out_valid is 0
   cfg_out_valid         out   1     east   response framing
   cfg_out_data          out   16    east   response word, 0 while cfg_out_valid is 0
   tx1_out_valid         out   1     east   branch 1 sample valid
   tx1_out_i, tx1_out_q  out   16    east   branch 1 sample, 0 while tx1_out_valid is 0
   clk                   in    1     north  clock, 1228.8 MHz
   rst_n                 in    1     north  synchronous reset, active low
   scan_en               in    1     north  scan shift enable, 0 in functional mode
   scan_in               in    16    north  scan chain inputs
   scan_out              out   16    north  scan chain outputs
   ====================  ====  ====  =====  ============================================

3 Sample stream
===============

Each branch takes one sample at every edge. A sample that is on the input
ports at edge n leaves on the output ports after edge n + 53, so the
latency is 53 clocks in both branches and in every instance. The latency
does not depend on configuration, threshold or traffic.

A sample with valid low is forced to zero at the input register. It enters
the peak detector and the meters as zero power, is never a peak, and leaves
as zero with valid low. Output data are 0 for such samples.

A branch whose enable bit is 0 passes its samples unchanged (gain 1.0, no
clip, no peak detection). The meters and the histogram keep running.

4 Reset
=======

``rst_n`` is registered at the pin and reaches the logic through a tree of
four register stages in total. Let edge L be the first edge at which
``rst_n`` is sampled low, and edge k the first edge at which it is sampled
high again. The reset timing is listed below.

.. table:: Reset timing

   ===============================  =========================================
   Item                             Value
   ===============================  =========================================
   Shortest reset pulse             ``rst_n`` low at 6 consecutive edges
   Inputs ignored                   every edge from the first low edge to k + 3
   First accepted transfer          edge k + 4, on both streams and cfg_in
   Outputs during reset             every ``*_out_valid`` and cfg_out_valid 0
                                    from edge L + 1 to the first valid output
   First valid output               53 clocks after the first accepted sample
   ===============================  =========================================

A sample on the input ports at edge n counts only if ``rst_n`` is high at
edges n − 4 to n, and it leaves at edge n + 54 only if ``rst_n`` stays high
at edges n + 1 to n + 53. The stream output registers and the response
lane therefore see ``rst_n`` straight from the pin, ahead of the tree.
Samples taken at edges L to L + 3 are flushed by the tree before they
reach any count, meter or output. A response that is going out at edge L is cut after the word that
is on the port at edge L.

Reset returns every control register, counter, meter, state machine and
configuration register to the value in the register map, restarts every
interval count, leaves both branches disabled, and starts a histogram clear
sweep of 128 clocks in each branch. Data registers of the stream are not
reset. Samples in flight at the reset are lost. The window SRAMs keep
their contents. A packet that completes at an edge from L to k + 3 is lost
and not counted.

The packet parser samples ``cfg_in_valid`` at edge k + 3, the last ignored
edge. A header at edge k + 4 is accepted only if ``cfg_in_valid`` was low at
edge k + 3. Otherwise the parser skips to the next edge with
``cfg_in_valid`` low, so that a packet running across the end of a reset is
never decoded from its middle.

5 Configuration packets
=======================

A packet is one unbroken run of edges with ``cfg_in_valid`` high. Its first
word is the header, laid out as below.

.. table:: Header word

   =======  ============  ==============================================
   Bits     Field         Use
   =======  ============  ==============================================
   15:12    instance      compared with ``cfg_instance_id``
   11:8     opcode        see the opcode table
   7:0      argument      register address, branch or tap address
   =======  ============  ==============================================

A packet whose instance field differs from ``cfg_instance_id`` is skipped
to its end and not counted. The opcodes and their lengths in words,
header included, are:

.. table:: Opcodes

   ======  ============  ======  ==============================================
   Code    Name          Words   Argument and payload
   ======  ============  ======  ==============================================
   0x1     WRITE_REG     3       register address, data bits 31:16, data 15:0
   0x2     WRITE_WINDOW  3       bit 6 branch, bits 5:0 tap. Bits 27:16 in
                                 word 1 bits 11:0, bits 15:0 in word 2
   0x3     READ_REG      1       register address
   0x4     READ_HIST     1       bit 0 branch
   0x5     CLEAR_HIST    1       bit 0 branch
   0x6     READ_CLEAR    1       register address (revision 1 only)
   ======  ============  ======  ==============================================

Argument bits that the table does not list, bit 7 of a WRITE_WINDOW and
bits 7:1 of a READ_HIST or CLEAR_HIST, are ignored, and so are bits 15:12
of word 1 of a WRITE_WINDOW.

A packet of L words that starts at edge h is complete when
``cfg_in_valid`` is low at edge E = h + L. Its data are held until then, and
nothing is written or requested before edge E. A packet whose valid falls
earlier or later than its opcode states, or whose opcode is not in the
table, is dropped and counts once in PACKET_ERRORS. The parser then waits
for ``cfg_in_valid`` low before it takes the next header. A write to a
read-only or unmapped address, and a read of an unmapped address, count in
PACKET_ERRORS and have no other effect.

5.1 Writes
----------

A register write whose packet completes at edge E takes effect for every
sample that is on the input ports at edge E + 2 or later, and for none
before it.

A window write stores one 28-bit word in every window SRAM of the target
branch (the engines hold identical copies). Bits 13:0 are tap t of shape 0
and bits 27:14 tap t of shape 1. The write is accepted only if none of the
branch's engines is busy at edge E and the branch was disabled for every
sample on the input ports from edge E − 12 to edge E. Otherwise it is
dropped and counted in WINDOW_REJECTS, because the single SRAM port is
taken by tap reads. An engine claimed by the peak that was on the input
ports at edge n is busy from edge n + 12 to edge n + 76. Edges up to the
last ignored edge of a reset, k + 3 (section 4), count as disabled for
this check.

5.2 Reads and responses
-----------------------

A read request is accepted at the edge E at which its packet completes. Its
response packet leaves on ``cfg_out`` with ``cfg_out_valid`` high for the
whole packet, and its header word is on the port at edge E + 4. The
response header repeats the request's header. The data follow without a
gap, most significant word first. The two responses are listed below.

.. table:: Responses

   ==========  ======  ==================================================
   Request     Words   Data
   ==========  ======  ==================================================
   READ_REG    5       the 64-bit register value, bits 63:48 first
   READ_CLEAR  5       as READ_REG (revision 1 only)
   READ_HIST   513     128 bins of 64 bits each, bin 0 first
   ==========  ======  ==================================================

Only one response is in flight. A response of W words accepted at edge E
occupies the lane from edge E + 1 to edge E + 3 + W, and a read request
that completes in that time is dropped and counted in READS_DROPPED. A
read of an unmapped address counts in PACKET_ERRORS instead, even then. Between two responses ``cfg_out_valid`` is low for at
least one edge. A READ_REG response carries the value held at edge E. A
READ_HIST response reads the bins one after another, so it is a snapshot
of one edge only while the branch counts no sample.

A CLEAR_HIST zeroes every bin of the branch, while a sweep of 128 clocks
clears the SRAM behind them. Bin i of a READ_HIST accepted at edge E
counts the samples at edge E + 4i − 58 or earlier. A CLEAR_HIST accepted
at edge E removes the counts of samples at edge E − 56 or earlier, and
later samples are counted, also during the sweep. A reset removes every
count and starts the same sweep, and the samples accepted after it are
counted, also during that sweep.

6 Register map
==============

All registers are 32 bits except the meters, which are 48 bits. A read
returns the value zero-extended to 64 bits. Bits that the tables do not
list read as 0 and ignore writes. Counters wrap. Each branch b
has the registers below at address 0x10 × b + offset.

.. table:: Branch registers

   ======  =================  ====  ===========  =====================================
   Offset  Name               Mode  Reset        Contents
   ======  =================  ====  ===========  =====================================
   0x0     CONTROL            rw    0x0000_0000  bit 0 enable, bit 1 adaptive, bit 2
                                                 shape, bit 3 histogram enable,
                                                 bits 7:4 interval N − 8 (values over
                                                 8 are stored as 8)
   0x1     AMPLITUDE          rw    0x0000_FFFF  bits 15:0 manual T_amp
   0x2     RATIO              rw    0x0000_1000  bits 15:0 ratio, unsigned Q4.12
   0x3     FLOOR              rw    0x0010_0000  bits 31:0 T_pow floor in adaptive
                                                 mode
   0x4     THRESHOLD_POWER    ro    0xFFFE_0001  T_pow in use
   0x5     THRESHOLD_AMP      ro    0x0000_FFFF  T_amp in use
   0x6     POWER_PRE          ro    0            last completed pre-limit interval sum
   0x7     POWER_POST         ro    0            last completed post-limit interval sum
   0x8     PEAKS              ro    0            qualified peaks
   0x9     PEAKS_MISSED       ro    0            peaks that found no free engine
   0xA     SAMPLES_CLIPPED    ro    0            samples limited by the clip gain
   ======  =================  ====  ===========  =====================================

The shared registers follow.

.. table:: Shared registers

   =======  =================  ====  ===========  =====================================
   Address  Name               Mode  Reset        Contents
   =======  =================  ====  ===========  =====================================
   0x20     IDENT              ro    see text     bits 3:0 instance, bits 7:4 ENGINES,
                                                  bits 11:8 revision
   0x21     PACKET_ERRORS      ro    0            dropped packets
   0x22     WINDOW_REJECTS     ro    0            rejected window writes
   0x23     READS_DROPPED      ro    0            read requests during a response
   =======  =================  ====  ===========  =====================================

The revision field of IDENT reads 0 in release 1.1 and 1 in revision 1.
Software tests it before it sends READ_CLEAR, because release 1.1 drops
opcode 0x6 as an unknown opcode and counts it in PACKET_ERRORS.

6.1 Read and clear (revision 1)
-------------------------------

The nine count registers are PEAKS, PEAKS_MISSED and SAMPLES_CLIPPED of
each branch, PACKET_ERRORS, WINDOW_REJECTS and READS_DROPPED. They run
free and wrap at 2^32. A READ_CLEAR reads one of them and restarts it from
zero at the same edge, so that two successive READ_CLEARs of a register
return disjoint counts and together miss no event.

A READ_CLEAR is framed, accepted, dropped and answered exactly as a
READ_REG of the same address (sections 5 and 5.2). When it is accepted at
edge E with the address of a count register, the response carries the
value held just before edge E, and the register then holds the number of
its events counted at edge E or later. A later read accepted at edge E'
returns the events counted at edges E to E' − 1. The rules where a
READ_CLEAR meets another request or event are listed below.

.. table:: READ_CLEAR outcomes

   ==========================================  ==========================================
   Case                                        Outcome
   ==========================================  ==========================================
   events of the register counted at edges     both are in the register after the
   E and E + 1                                 clear, none is in the response
   address of a register that does not count   as READ_REG, nothing is cleared
   (a control, threshold or meter register,
   IDENT)
   unmapped address                            counts once in PACKET_ERRORS, no
                                               response, nothing cleared, also while a
                                               response is in flight
   packet completes while a response is in     dropped, counts once in READS_DROPPED,
   flight                                      no response, nothing cleared
   READS_DROPPED or PACKET_ERRORS itself       drops and errors of packets that end
                                               before the READ_CLEAR header are in the
                                               response, those of later packets in the
                                               restarted register
   two or three words with opcode 0x6          dropped as too long, counts once in
                                               PACKET_ERRORS, nothing cleared
   packet with a word on the lane at an edge   lost and not counted (section 4),
   from L to k + 3                             nothing cleared
   accepted at an edge from L − 7 to L − 1     the response is cut after the word at
                                               edge L (section 4), and the reset clears
                                               every count register
   first packet accepted after a reset         handled as any other, the response
                                               carries the events since the reset
   another instance field                      skipped, nothing cleared
   ==========================================  ==========================================

Adjacent samples are never both peaks, so only SAMPLES_CLIPPED can count
at both E and E + 1. The lane is low at edge E, so the lane counters count
at E + 1 at the earliest.

Each READ_CLEAR clears one register of one branch. A READ_CLEAR of a
branch 1 register that completes within the response of a branch 0
READ_CLEAR is dropped by the rule above, so the two branches are cleared
by two requests at least 9 edges apart.

The clear needs no register of its own. The parser learns that the packet
is complete only at edge E + 1, two edges after its last word, and a clear
decoded from the header alone would also fire for a too long packet. Each
count register can change by at most one per edge, so the value that it
would take at edge E + 1, its own event at that edge included, less the
response value is 0, 1 or 2. At edge E + 1 the register is loaded with
that difference, taken modulo 4 from the two low bits of both, and every
higher bit of the count is cleared. The response register still holds the
response value at that edge. The shared count registers keep a carry flag
between their halves, which the clear also resets.

7 Threshold
===========

Each branch uses one threshold pair (T_pow, T_amp) per sample. The pair
that is in use when a sample is on the input ports is the pair for its
detection, its depth and its clip, however long the sample stays in the
pipeline.

In manual mode (CONTROL bit 1 = 0) the pair is (AMPLITUDE², AMPLITUDE),
and a write takes effect as in section 5.1. In adaptive mode a write of
AMPLITUDE leaves the pair in use. After reset the pair is (65,535²,
65,535), so nothing is limited until software writes.

In adaptive mode the pre-limit meter ends an interval after 2^N valid
samples. N is the value in use for the first valid sample of the
interval. At the end of interval j the threshold unit computes::

   mean  = POWER_PRE(j) >> N
   T_pow = min(2^32 − 1, max(FLOOR, (RATIO × mean) >> 12))
   T_amp = floor(sqrt(T_pow))

RATIO and FLOOR are the values in use for the sample at edge n + 6, where n
is the last sample of interval j.

The pair from interval j is used from the first sample after interval
j + 1 ends, and stays in use through interval j + 2. It is used only if the
branch was in adaptive mode at the last sample n of interval j, and it is
discarded if the mode bit in use changes at any edge after n, up to and
including the edge at which the pair would apply. The pair applies at the
edge after the last sample of interval j + 1. A switch from manual to
adaptive keeps the manual pair until such a pair exists. A switch from
adaptive to manual takes effect at once (section 5.1). Requests of both
branches in one clock are served branch 0 first.

Reset restarts the interval counts. A new N is latched at the start of
the next interval, so that every interval is summed and divided with one N.
The post-limit meter sums the output samples of the same valid input
samples as the pre-limit meter, with the same N.

8 Register update timing
========================

A read accepted at edge E returns what each register holds just before
edge E, which includes every update made at edge E − 1 or earlier. The
registers that follow the stream are updated at fixed edges, counted from
the edge n at which the sample concerned was on the input ports.

.. table:: Update edges

   ============================================  ===============================================
   Register                                      Updated at
   ============================================  ===============================================
   PEAKS, PEAKS_MISSED                           n + 13, for a qualified peak at n
   SAMPLES_CLIPPED                               n + 52, for a clipped sample at n
   POWER_PRE                                     n + 5, where n is the interval's last valid
                                                 sample
   POWER_POST                                    n + 57, for the same n
   THRESHOLD_POWER, _AMP                         hold the pair of the sample at edge E − 1
   histogram bins                                n + 56, and section 5.2 gives what a
                                                 READ_HIST returns
   PACKET_ERRORS, WINDOW_REJECTS, READS_DROPPED  by edge E + 1, for a packet that ends at edge E
   ============================================  ===============================================

Every CONTROL bit applies per sample, as in section 5.1. The histogram
enable bit and the enable bit of a sample travel with it to the output.
