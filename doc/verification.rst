.. ------------------------------------------------------------------
.. verification.rst : test plan of the cfr macro
.. ------------------------------------------------------------------

=================================
Martingale-CFR verification plan
=================================

1 Method
========

The macro is verified against a bit-exact, cycle-based Python model
(``model/cfr_model.py``) that follows the interface and arithmetic
specifications (Martingale-CFR interface, Martingale-CFR data path
arithmetic). The model takes one stimulus row per clock edge, exactly as the
testbench applies it, and returns the values on the output ports at the next
edge. It keeps every stream sample, engine claim, interval and response in
plain Python integers, so that each expected value can be traced back to a
rule of the specification.

``model/generate_cases.py`` builds every run from fixed seeds, runs the model
and writes the case files into ``tests/cases/<run>/``. The files are
committed. Running the generator twice gives identical files, and
``python3 model/cfr_model.py tests/cases/*`` replays every committed stimulus
through the model and fails on any difference or unreadable file. The
generator also asserts, for each run, that the stimulus reaches the situation
it was written for (for example that a peak missed its engine), so that a
change of the model cannot silently hollow out a run.

``python3 model/test_model.py`` checks hand-computed values of the seed table,
the clip gain of the DR-1 sample, rounding, the bin index at every step
constant, the saturated threshold and the response and latency timing.

The model refuses to produce expectations where the specification leaves the
outcome open, and where the model does not follow the histogram's timing
under live counting (interface specification, section 5.2). A claim before
the window is loaded, a reset pulse shorter than 6 edges, a READ_HIST or
CLEAR_HIST within 64 edges of a histogram count, and a count during a
readback of the same branch or within 200 edges after a clear all stop the
generator with an error. An SRAM preload (section 2)
is refused unless its bin is at zero, the branch has not counted for 64
edges, no readback of the branch is under way, the last reset or clear is
more than 200 edges back and the low byte of the word is zero.

2 Runs
======

Each run is selected with ``+test=NAME``. Every run starts with ``rst_n`` low
for 10 edges, loads both shapes into every window SRAM with 128 WRITE_WINDOW
packets while the branches are disabled, and ends with at least 130 edges of
quiet streams followed by a read of all 26 registers. Runs in which a
histogram counted also read that histogram after it stopped, normally at
the end. Shape 0 is a raised cosine of 64 taps with tap 32 = 8192, and
shape 1 is a raised cosine 32 taps wide with the same centre.

The runs are listed in the table below.

.. table:: Runs

   =================  ========  =======  ======================================================
   Run                Instance  Edges    Content
   =================  ========  =======  ======================================================
   workload           0         21,988   OFDM-like traffic on both branches, valid at every
                                         edge for 20,000 edges, adaptive threshold at ratio
                                         2.5, histograms on, about 570 peaks and 90 missed per
                                         branch. Measures throughput and gives the activity.
   isolated_peak      3         3,870    Isolated pulses on a weak tone, both shapes.
                                         Peaks 64, 63 and 65 samples apart.
   engine_exhaustion  6         3,788    Clusters of four and more peaks within 64 samples.
                                         The missed sample is (20000, 20000) at T_amp 16384.
   threshold_adapt    1         5,608    Silence then noise with FLOOR 4,000,000, full-scale
                                         tone at ratio 4.5, N changes, valid gap at an
                                         interval end.
   mode_switch        2         6,166    Adaptive start from the reset pair, switches both
                                         ways, a discarded pair, reset in traffic with a
                                         write in the first accepted edge. Each branch
                                         turns adaptive 2 or 3 samples after an interval
                                         end, before its pair is computed.
   packets            5         3,345    Resets in a window-load stream and in a register
                                         write, foreign packets, every error class.
   readback           9         3,566    Reads at update edges, overlapping requests, every
                                         register, masked and limited writes.
   histogram          15        51,065   Worst case of the split bin counters on both
                                         branches at once, both read while stopped, then
                                         a clear and a sweep of every bin edge on branch 1.
   histogram_preload  4         3,703    SRAM words of bins 100 and 27 preloaded one flush
                                         below the carries into bits 62 and 63, read back,
                                         then 600 samples into each bin on both branches.
   shapes             10        4,154    Shape change inside a window, window writes against
                                         the busy and enable rules, three overlapping
                                         shape-1 windows on both branches, then shape 1
                                         with non-zero end taps and engines 0, 1 and 2
                                         claimed again as soon as they are free, with
                                         the other shape each time.
   reset_traffic      12        5,588    Three resets in traffic on both streams and the
                                         configuration lane, shortest pulse.
   corners            7         11,087   Half-LSB products, -32768, thresholds 0 and 1,
                                         disabled branch with extremes and valid gaps,
                                         then 6,000 clipped samples of distinct power
                                         per branch over all 48 seed intervals.
   =================  ========  =======  ======================================================

The runs add up to 123,928 edges and 6.2 MB of case files.

Revision 1 has its own list of twelve runs, in ``design_rev1.json``. Every
release 1.1 run reads IDENT, whose revision field reads 1 in revision 1,
so each run NAME has a twin NAME_rev1 with the same stimulus and the
expected outputs of revision 1. The generator asserts that a twin differs
from its release run in bit 8 of the IDENT responses alone. The readback
run has no twin, because the read_clear run starts with its stimulus
unchanged, and the generator asserts that the outputs up to that point are
those of readback under revision 1. The read_clear run then sends
READ_CLEAR in traffic on both branches. A probe pass of the model finds
the edges at which PEAKS, PEAKS_MISSED and SAMPLES_CLIPPED count, and a
clear of each register is placed so that its own count falls at E − 1, E
or E + 1 alone. Adjacent samples are never both peaks, so only
SAMPLES_CLIPPED counts at E and E + 1 together, and four such clears are
placed so that their responses end in each value of the two low bits.
Each clear is followed by a READ_REG at E + 9, the first free edge, and
the generator checks both values against the counts in the trace. The
lane is low at E, so the lane counters count at E + 1 (PACKET_ERRORS),
E + 2 (READS_DROPPED) and E + 4 (WINDOW_REJECTS) at the earliest. The
revision 1 runs are listed below.

.. table:: Runs of revision 1

   =================  ========  =======  ======================================================
   Run                Instance  Edges    Content
   =================  ========  =======  ======================================================
   read_clear         9         9,183    The readback stimulus, then READ_CLEAR in traffic:
                                         counts at E − 1, E and E + 1 of every count
                                         register, drops and errors on both sides of the
                                         clear, clears dropped in a response, the 17
                                         registers that do not count, 11 unmapped
                                         addresses, opcode 0x6 in two and three words,
                                         another instance, clears lost at L and at k + 3,
                                         a clear at k + 4, a window write lost at L, a
                                         response cut by reset, and two successive clears
                                         of three registers.
   NAME_rev1          as NAME   as NAME  The stimulus of NAME under revision 1 (eleven runs).
                                         IDENT reads 1 in bits 11:8. In packets_rev1 the
                                         three-word packet with opcode 0x6 counts once, as
                                         too long.
   =================  ========  =======  ======================================================

The revision 1 runs add up to 129,545 edges and 6.4 MB of case files.
Wrap at 2^32 and the clear of the shared counters' high half are not
reached by any run. No READ_CLEAR is sent during a READ_HIST response.

The histogram run drives the same fill into both branches, in parallel. It
sends 256 rounds of one sample per bin, so that every low counter reaches
255 and all 128 bins carry within 128 clocks. Runs of exactly 256 samples
into the first and the last bin of every group follow, so that each of
these bins carries while no other bin of its group counts, waits or
flushes. Long runs into twelve bins per branch, bin 100 among them, then
bring each of those bins to at least four carries, which a 2-bit pending
count cannot hold without flushes. The generator checks the counts of both
readbacks against the stimulus and checks the isolated carries.

A bin would need 2^62 samples before bit 62 of its SRAM word is written
as 1, so the histogram_preload run starts two bins close to the top. It
is given ``+hist_preload=tests/cases/histogram_preload/preload.hex``, and
the 128x64 SRAM model of ``tb/sram/`` then writes each listed word at the
listed clock edge into the histogram SRAM of both branches. Without the
plusarg the model is unchanged. Bin 100 is preloaded with 2^62 − 256 and
bin 27 with 2^63 − 256, after the clear sweep and before any count. A
READ_HIST of branch 0 returns the two words. The 256th sample into a bin
then carries, and its flush writes bit 62 (bin 100) or bit 63 (bin 27)
as the only one in the word. 600 samples per bin give two flushes each,
and the final reads expect 2^62 + 344 and 2^63 + 344. The testbench
fails a run whose case folder holds ``preload.hex`` without the matching
plusarg, and a run given the plusarg without the file. The words are
not written by the testbench itself, because the design check of the
sign-off rejects a testbench that reaches inside the design.

In the shapes run three pulses 14 samples apart claim engines 0, 1 and 2
with shape 1, whose taps run from 0 to 8192. The generator asserts
that a flipped tap bit 12 in the third window would change at least 20
output samples on each branch.

The shapes run then writes tap 0 = 6000 and tap 63 = 4000 into shape 1
of both branches, which leaves shape 0 with zero end taps. Four rounds of
three peaks follow on each branch, at offsets 0, 7 and 14 within a round,
so that they claim engines 0, 1 and 2 in turn. The rounds start exactly 64
samples apart, so that every engine is claimed again at the first sample
at which it is free. Its new busy time then starts at edge n + 76 of its
previous peak n, the last busy edge of the previous window. The rounds use shapes 0, 1, 0 and 1, and every engine
therefore starts each window with a shape other than that of its previous
window. The short offsets keep tap 0 of each new window clear of the deep
taps of the other engines. The generator recomputes the gain at tap 0 of
all 12 windows per branch with the shape of the previous window on the
same engine and asserts that every one of them changes the output
sample. With the tap-0 shape select of engine 1 of branch 0 inverted, the
run fails in these rounds, while rounds 200 samples apart pass.

The clip gain sweep at the end of the corners run limits every sample
through the clip gain r. The samples of each branch have distinct powers
and rise monotonically within each exponent, so that only the last sample
of a segment is a peak. The first segment has powers in [2^29, 2^30) (odd
exponent, seed intervals 32 to 63), and the second in [2^30, 2^31) (even
exponent, seed intervals 16 to 31). The manual amplitude of each segment
is listed below. It lies under the smallest amplitude of the segment, so
that no sample escapes the clip.

.. table:: Clip gain sweep

   ======  ==============  ==============
   Branch  T_amp, odd      T_amp, even
   ======  ==============  ==============
   0       21,000          31,500
   1       22,500          32,500
   ======  ==============  ==============

Adding 32 to mh × t1 ahead of the shift raises t2 only where the low 16
product bits lie within 32 of a carry into bit 16, and it moves y1 for
just 16 values of mh over the whole range of normalised power. Each
segment therefore holds three samples of every such mh in its range,
chosen so that a t2 one higher changes the output. The generator adds 32
to the product in a copy of the seed step and asserts, for each branch,
that the output of samples outside every window changes for all 16
values of mh and for at least 48 samples.

In the mode_switch run branch 1 turns adaptive 3 samples after the end of
its seventh interval, and branch 0 2 samples after the end of its first
interval after the reset. If j is the interval that just ended, its pair
is discarded and THRESHOLD_AMP is read in interval j + 2 and after it. The
generator asserts that the pair of interval j would have given a different
clip gain to at least 10 samples of interval j + 2.

3 Coverage of the design review
===============================

Every finding of the design review (Martingale-CFR design review) is listed
below with the run that covers it. Findings about timing, size, floorplan
and power are checked by the flow, not by these runs.

.. table:: Design review findings

   =====  ==========================================================================
   ID     Covered by
   =====  ==========================================================================
   DR-1   engine_exhaustion: the missed peak (20000, 20000) leaves as (11585, 11585),
          0.4 LSB under T_amp = 16384. SAMPLES_CLIPPED and PEAKS_MISSED are read
          back. workload misses peaks under load.
   DR-2   isolated_peak: the generator asserts that the smallest gain of each
          isolated window falls on the peak sample, and the bench checks every
          output bit-exactly.
   DR-3   reset_traffic: a READ_REG and a READ_HIST at the first accepted edge
          after a reset return zeros. The four-state reset simulation covers the
          rest.
   DR-4   threshold_adapt: silence then signal with FLOOR, full-scale tone at
          ratio 4.5 (T_pow 0xFFFFFFFF, T_amp 65535). mode_switch: AMPLITUDE
          written in the first accepted edge after reset and in use two edges
          after its packet ends.
   DR-5   packets: reset in the second word of a register write and in a
          window-load packet in the middle of a stream, a packet across the end
          of reset, truncated and over-long packets, foreign packets back to back
          and a 130-word foreign packet whose words look like headers.
   DR-6   First synthesis, recorded in the specification.
   DR-7   Placed timing.
   DR-8   isolated_peak: peaks exactly 64 samples apart reuse engine 0
          with different depths.
   DR-9   histogram: both sides of each of the 127 bin edges, p_y = 0 and
          p_y = 2^31, on a disabled branch so that p_y is the input power.
   DR-10  threshold_adapt: both branches end their first six intervals on the
          same edge with equal N.
   DR-11  readback: requests during a READ_HIST, at its last word and one edge
          after the last word of a READ_REG, and meter reads at the interval end
          and update edges.
   DR-12  Floorplan check script.
   DR-13  IR drop analysis.
   =====  ==========================================================================

The six rules below are shown by the runs named in the table.

.. table:: Additional rules

   ====  ==========================================================  ===============
   Case  Rule                                                        Run
   ====  ==========================================================  ===============
   1     Adaptive mode keeps the pair in use, starting from the      mode_switch,
         reset pair, until a pair computed while adaptive applies    threshold_adapt
   2     A window load truncated after its first data word leaves    packets
         the word unchanged
   3     A header at k + 4 is taken only if cfg_in_valid was low     packets
         at k + 3, otherwise the packet is skipped
   4     Each interval uses the N in use at its first valid sample,  threshold_adapt
         also while the other branch's root is pending
   5     The shape bit is latched at the claim for all 64 taps,      shapes
         tap 0 included
   6     A branch that is manual at the last sample of interval j    mode_switch
         and turns adaptive before the pair of j is computed keeps
         the manual pair through interval j + 2
   ====  ==========================================================  ===============

4 Timing rules of the model
===========================

The model applies the specification as summarised here. Edge k is the first
edge with ``rst_n`` high after a reset whose first low edge is L, and E is the
edge at which a packet ends.

.. table:: Timing rules

   ==========================  ===================================================
   Item                        Rule
   ==========================  ===================================================
   Sample accepted at n        in_valid high and rst_n high at every edge n-4 to n
   Sample on outputs           at edge n + 54, if rst_n is high at every edge
                               n + 1 to n + 53, otherwise the sample is lost
   Response word               on the port at edge e if rst_n is high at every
                               edge from its header edge - 4 to e - 1, so a
                               response in flight is cut after the word at L
   Parser after reset          state taken from cfg_in_valid at k + 3, a skip is
                               not counted
   Packet end                  only at an accepted edge, so a packet that ends
                               at an edge from L to k + 3 is lost
   Register write              in use for samples from E + 2
   Window write check          enable in use at every edge E - 12 to E is 0 and
                               no engine claimed at n has n + 12 <= E <= n + 76
   Read value                  state before edge E, thresholds of sample E - 1
   Response                    header at E + 4, busy for requests up to E + 3 + W
                               (W words), later requests are accepted
   PACKET_ERRORS               header edge for an unknown opcode, low edge for a
                               short packet, edge h + L for a long one, E for an
                               address error
   READ_CLEAR (revision 1)     as READ_REG, and a count register restarts ahead
                               of the events of edge E
   PEAKS, PEAKS_MISSED         edge n + 13
   SAMPLES_CLIPPED             edge m + 52
   POWER_PRE, POWER_POST       edges n + 5 and n + 57 for the last sample n
   Histogram bin               edge m + 56
   Adapted pair of interval j  computed with RATIO and FLOOR in use for the
                               sample at edge n + 6, where n is its last sample,
                               in use from the edge after the last sample of
                               interval j + 1
   ==========================  ===================================================

5 Decisions beyond the specification
====================================

The model fixes the point below, which the specification leaves open.

- In revision 1 a three-word packet with opcode 0x6 counts in
  PACKET_ERRORS at h + 1, as too long, where release 1.1 counts it at h as
  an unknown opcode. No read can fall between the two edges (checked in
  packets_rev1).

Two properties of the arithmetic are shown by the runs.

- ``sat16`` never limits, because no gain exceeds 1.0. The corner run shows
  -32768 at unity gain and at gains near one half.
- One Newton step leaves the clip up to 6.8 LSB under T and about 1 LSB over
  it at T_amp = 16384, depending on the seed interval. The DR-1 sample is
  0.4 LSB under T.

The runs below reach these rules of the interface specification:

- reset_traffic: the outputs and a response cut by a reset (section 4). A
  cut response is listed with the number of words that left.
- mode_switch: the discard of an adapted pair on a change of the mode bit,
  and an AMPLITUDE write in adaptive mode (section 7).
- readback: register bits that the map does not list, for CONTROL,
  AMPLITUDE and RATIO (section 6).
- reset_traffic and histogram: bins at zero after a reset and after a
  clear (section 5.2), by reads at k + 4 and one edge after a clear.
- packets: window SRAM contents across a reset (section 4), since the
  windows of branch 0 use taps written before its first reset.
- read_clear: a read of an unmapped address while a response goes out
  (section 5.2). No release 1.1 run sends one.
- read_clear: reads of PACKET_ERRORS, WINDOW_REJECTS and READS_DROPPED
  accepted two edges after the edge at which the model counts an event of
  theirs (section 8). No release 1.1 run reads them that soon.

No run is written to reach the following rules, and none of them is
checked:

- a packet that ends at an ignored edge (section 4), since the runs keep
  the lane low at such edges;
- the argument bits and bits 15:12 of word 1 of a WRITE_WINDOW that are
  ignored (section 5);
- edges up to the end of a reset counting as disabled for the window
  write check (section 5.1): the packets run writes windows within 12
  edges after a reset, but its branch was disabled before the reset;
- the edge n + 6 at which RATIO and FLOOR are taken for an adapted pair
  (section 7), since no run brings a write of either into use within
  twelve edges of an interval end;
- histogram reads and clears under live counting (section 5.2), which the
  model refuses (section 1).

6 Case files
============

Every file starts with the line
``// generated by model/generate_cases.py; do not edit``. All values are lower
case hex, one record per line, fields separated by one space. A file without
records holds one dummy record of zeros, and the counts in ``meta.hex`` tell
the testbench never to read it.

The files of each run are listed below.

.. table:: Case files

   =======================  ======================  ===================================
   File                     Fields (hex digits)     Record
   =======================  ======================  ===================================
   stimulus.hex             1 1 4 4 1 4 4 1 4       one per edge from 0: rst_n,
                                                    tx0_in_valid, tx0_in_i, tx0_in_q,
                                                    tx1_in_valid, tx1_in_i, tx1_in_q,
                                                    cfg_in_valid, cfg_in_data at that
                                                    edge
   meta.hex                 8 8 8 8 8 8 8           one: instance_id, edges, count_tx0,
                                                    count_tx1, cfg_words, cfg_packets,
                                                    flags (bit 0 measures throughput,
                                                    bits 11:8 the revision as in IDENT,
                                                    0 for release 1.1)
   expected_tx0.hex         4 4                     one per valid output sample of
                                                    branch 0 in order: out_i, out_q
   expected_tx1.hex         4 4                     the same for branch 1
   expected_cfg.hex         4                       every response word in order
   expected_cfg_edges.hex   8 4                     one per response: edge of its
                                                    header on cfg_out, words
   preload.hex              8 2 16                  histogram_preload only, one per
                                                    preloaded word: clock edge, bin,
                                                    SRAM word
   =======================  ======================  ===================================

The sample on the inputs at edge n is on the outputs at edge n + 54, driven
after edge n + 53. ``cfg_out_valid`` is high at the edges of each listed
response and low at every other edge, and ``cfg_out_data`` is 0 while it is
low. Data on a lane whose valid is low carry random values in the packets,
reset_traffic and corners runs and must be ignored.

7 Reset and scan simulations
============================

Two simulations outside the case runs check what the two-state bench
cannot see: unknown values after reset, and the scan chains of the
placed netlist. They belong to the sign-off and are not part of CI.

7.1 Four-state reset simulation
-------------------------------

The four-state reset simulation runs the RTL of ``design.json`` with the
SRAM models of ``tb/sram/`` in Icarus Verilog 13 (``iverilog -g2012``).
The testbench is ``tests/reset/cfr_reset_tb.sv``. The clock gates use the
platform's RVT model of ICGx1 with its latch primitive, copied at run time
into ``build/reset/`` under the LVT name that the RTL instantiates.
Icarus rejects a variable select of both dimensions of a 2-D packed
array, so ``cfr_histogram.sv`` is compiled from a copy in
``build/reset/`` in which the arrays ``ready`` and ``local_pick`` have an
unpacked outer dimension. Every use of them indexes that dimension first,
so the copy behaves as the RTL.

Every input except ``clk``, ``scan_en`` (0) and the strap (instance 9)
starts unknown. ``rst_n`` is unknown at edges 0 and 1 and low at edges 2
to 7, so that L = 2 and k = 8 in the terms of the interface specification,
section 4. The sample valids stay unknown through k + 3 and
``cfg_in_valid`` through k + 2, since those edges are ignored. Sample data
are unknown whenever their valid is 0. The checks are listed below.

.. table:: Reset simulation checks

   ==================================  ==============================================
   Item                                Check
   ==================================  ==============================================
   Control outputs                     tx0_out_valid, tx1_out_valid and cfg_out_valid
                                       are never X or Z from edge L + 1, and 0 until k
   Idle configuration lane             cfg_out_data is exactly 0 while cfg_out_valid
                                       is 0, from edge k
   Register map                        one READ_REG of each of the 26 registers, the
                                       first at k + 4, equal to the reset value of the
                                       interface specification, section 6 (IDENT
                                       0x39 for ENGINES = 3)
   Histograms                          READ_HIST of both branches returns 128 bins
                                       of 0
   Responses                           header at E + 4, 5 or 513 words, no word X
   Sample data                         16 samples per branch through the disabled
                                       branches leave unchanged at n + 54. Output
                                       data may be X only while the valid is 0
   ==================================  ==============================================

The simulation covers finding DR-3. It is run with ``make reset-sim``,
writes into ``build/reset/`` and takes about 3 s (1,381 edges). The
current RTL passes. With the local reset removed from the enable of the
configuration register gate, in a scratch copy, the first READ_REG returns
X in its low word and the run fails with 92 errors.

7.2 Scan shift simulation
-------------------------

The scan shift simulation shifts a pattern through all 16 chains of the
placed netlist. ``flow/write_netlist.tcl`` writes the netlist of a copy of
the placed database (``build/flow/4_place.odb`` unless ``SCAN_DB`` is set)
into ``build/scan/``, without tap and filler cells. The netlist uses cells
of all three threshold flavours, and the platform models only RVT, so
``tests/scan/run_scan.py`` writes copies of the platform models for the L,
R and SL names into ``build/scan/models/``. The SRAMs use the models of
``tb/sram/``.

The models have no delays, and a gated flop receives the clock some delta
cycles after an ungated one. The copies therefore give every sequential
output a delay of 20 ps, so that a flop never takes the new value of its
neighbour in the same edge.

The driver traces each chain in the netlist from ``scan_in[c]`` to
``scan_out[c]`` through the SI pins, buffers and inverters. It fails on a
break, a fork, a flop reached twice and a scan flop on no chain, and it
checks that SE of every scan flop and clock gate is driven by ``scan_en``,
also through the buffers that timing repair adds. It then
passes the length and inversion parity of each chain to the testbench
``tests/scan/cfr_scan_tb.sv``. Every SDFH stage inverts, so a chain of
odd length returns its input inverted.

The testbench holds ``scan_en`` at 1 and the clock at 10 ns. All flops
start unknown. It shifts a single 1 into every chain, then a pseudo-random
pattern as long as the longest chain plus 64 bits, then zeros until the
pattern is out. The first known bit at ``scan_out[c]`` must be the 1 after
exactly the traced length, with the traced parity, and every later bit
must equal the bit shifted in that many cycles before, inverted for an
odd parity. A broken chain returns no known bit, a stuck bit shows as a
mismatch, and a wrong length fails both checks.

The simulation is run with ``make scan-sim`` and writes into
``build/scan/``. It needs the placed database and never builds it. The
measured times of one run (Icarus, one thread) are listed below.

.. table:: Scan simulation run time

   ==========================================  ============  ============
   Step                                        4_ci_place    4_place
   ==========================================  ============  ============
   Netlist from the database (OpenROAD)        21 s          29 s
   Chain trace and models                      3 s           3 s
   Compile                                     15 s          23 s
   Simulation, 1,718 shift cycles              446 s         494 s
   Total                                       7 min 44 s    9 min 11 s
   ==========================================  ============  ============

Nearly all of the simulation time is spent in the pseudo-random part, in
which the logic behind every flop toggles. Both placements pass, with
chains of 827 flops (0 to 3) and 826 flops (4 to 15), all 13,220 scan
flops on a chain.

A scratch copy of the netlist in which one flop in the middle of chain 5
was changed to the falling-edge SDFLx1 failed with a measured length of
825 against 826 and 457 of 892 pattern bits wrong. A copy with the first
SI of chain 3 tied low failed in the chain trace.

8 Mutation check
================

The sign-off mutation check (``signoff run signoff/cfr.toml --only
mutants``) replays the twelve runs against single-bit mutants of the RTL.
In the sign-off of run 14 they caught 27 of the 30 mutants drawn over all
modules (90.0 %, with 2 more proved equivalent) and 18 of the 20 control
mutants (90.0 %, with 3 more proved equivalent), as in run 11, and the
sign-off of run 15 read the same. The five
survivors are listed below. The revision 1 runs, on the revision 1 RTL,
caught 27 of 30 and 18 of 20 with the same survivors (continuous
integration trial of commit 0e29c3f, and the revision 1 sign-off of run
15, with 2 and 2 more proved equivalent). Three of the fifty mutants of that
draw lie in the revision 1 logic, and all three were caught. The bars
are 85 % and 70 %.

An earlier version of this plan gave 28 of 30 and 20 of 20 with the
twelve runs, from an earlier RTL and draw. Those figures are replaced by
run 14's.

The histogram_preload run (section 2) catches the mutant with bit 62 of the
histogram SRAM write data of branch 0 stuck at 0. Its first flush of
bin 100 writes zero instead of 2^62, and the final READ_HIST of branch 0
fails at word 401 of 513, the top word of bin 100, which reads 0000
instead of 4000.

The two survivors are listed below. The draws on the RTL with the decoded
flush arbiter add survivors in that arbiter, listed after them. Run 7
(commit f52d6f9) caught 28 of 30 and 18 of 20. The RTL of commit a7eb127
caught 27 of 30 (90.0 %) and 18 of 20 (90.0 %) in a trial of the
continuous-integration run, with one survivor more, and the same in the
sign-off of run 8.

.. table:: Surviving mutants

   ==========================================  ============================================
   Mutant                                      Reason no run catches it
   ==========================================  ============================================
   Threshold unit clock gate enable            The unit is clocked at every edge, which
   (``unit_enable``) stuck at 1                changes power only. No port shows the gated
                                               clock, and the testbench may not reach
                                               inside the design. The equivalence proof of
                                               the check does not finish in its time
   Bit 5 of the low partial product            Equivalent, as shown below. The equivalence
   mh × t1[7:0] of branch 0 stuck at 1         proof of the check does not finish in its
                                               time
   ==========================================  ============================================

.. table:: Surviving mutants in the decoded arbiter

   ==========================================  ============================================
   Mutant                                      Reason no run catches it
   ==========================================  ============================================
   Run 7: ``sweep_active`` stuck at 1 in the   The masks of the last grant never load, so
   load condition of the masks of branch 0     the arbiter picks bins in fixed priority.
   (control); a7eb127: ``!sweep_active``       Every take still flushes its bin, and reads
   stuck at 0 there, branch 1 (all modules)    forward amounts in flight, so no run sees
                                               the order. No count is lost in any order,
                                               as shown below
   ``take_accept`` inverted as the load        The masks load in the clocks without a
   condition of the masks of branch 1          grant and hold in those with one. The grant
   (control, both draws)                       order changes and nothing else, as above
   a7eb127: ``!sweep_active`` inverted in      The masks load only while the sweep runs,
   the load condition, branch 1 (control)      when no grant is made, and hold after it.
                                               The grant order changes and nothing else
   ==========================================  ============================================

The three arbiter mutants change only the order of the takes. Each still
takes one ready bin whenever the take register is free, any bin is ready
and no sweep runs, since the winning group always has a ready bin and
its pick falls back to the first ready bin. A readback adds the SRAM
word, the amount in flight, the pending count and the low counter of its
bin, a sum that does not depend on the order of the flushes. The order
could reach the ports only through a lost count, that is a pending count
that wraps past 3. That cannot happen in any order that keeps the rule
above, by the argument of the pending count bound (Martingale-CFR
specification, section 3.9.1) with the round robin taken out:

- Let bin b leave zero at edge e and not be taken before its count would
  wrap. That needs three more carries, so the window W from e is at least
  768 clocks and holds at least 768 increments of b. The other 127 bins
  share at most H = W − 768 increments.
- A take of bin c clears its pending count, so c is taken in the window
  at most once for a count held at e and once for each of its carries in
  the window. A bin's first carry can cost one increment, each further
  one costs 256. The other bins are therefore taken at most
  127 + min(127, H) + H / 256 ≤ 254 + H / 256 times.
- Bin b is busy for at most 16 clocks after e and ready from then on, so
  the take register stays full and every flush read is also a take. At
  most one readback falls in any four clocks, so the W − 16 clocks hold
  at least 3 (W − 16) / 4 − 1 free port clocks and at least
  3 (W − 16) / 8 − 2 = 280 + 0.375 H takes, all of bins other than b.

280 + 0.375 H exceeds 254 + H / 256 for every H ≥ 0, so b is taken before
its count wraps, and no count is lost. No run at the ports can tell these
mutants from the design, for any input that meets the conditions of the
bound. This argument does not show that the pending count stays at 2 or
below in another order: its own form of the count (a window of 512
clocks) leaves the case H ≥ 91 open. The RTL asserts that bound, so a
run that reached a count of 3 under a mutant would fail, but no such run
is known or was searched for. The mutants stay listed as survivors.

The threshold unit must be idle after its local reset whenever neither
meter reports an interval end and no job is held or running. A job takes
about 60 clocks, and a request of the other branch can wait for one job,
so the gated clock must be still from about 130 edges after the last
accepted sample on either branch. In a scratch copy of the testbench, an
assertion that the gated clock does not rise more than 200 edges after
the last accepted sample or reset edge held in all twelve runs on the
RTL and failed all twelve at edge 210 with the enable tied high. It
names ``dut.u_threshold``, so the design check of the sign-off rejects
it (bench/inside). The mutants are also simulated on a flattened netlist
without that scope, in which that testbench does not build. The
assertion is therefore not part of the testbench, and the mutant stays a
survivor.

The partial products of the Newton step enter the sum as
t2_sum = {mh × t1[15:8], 8'd0} + mh × t1[7:0], and t2 = t2_sum[32:16].
Bits 7 to 0 of the sum are bits 7 to 0 of the low product, because the
high product is 0 there and no carry enters an addition from above.
Forcing bit 5 of the low product to 1 either leaves it unchanged or adds
2^5 to a sum whose bit 5 is 0, which sets that bit and carries nowhere.
t2 is therefore the same for every mh and t1, and the mutant is
equivalent. ``tests/rsqrt/check_low_product.py`` shows it exhaustively.
It reads the t1 table of the RTL, checks that the two byte products add
up to mh × t1 for every normalised mh, and compares t2 with and without
the forced bit for all 262,144 values of the 18-bit mh. It passes in
under a second. A copy that adds 32 to the low product instead of
forcing the bit fails for 89 values of mh, and a copy that shifts the
high product by 7 bits fails the sum check for all 196,608 normalised
values.

9 Sign-off
==========

``make signoff`` rebuilds the macro to GDS from the committed files, each
stage only when the content of its inputs has changed, both ECO stages
on the routed database included (threshold swaps, then buffers and
sizing with an incremental route, passed on only where its extraction
reads no worse), and runs ``flow/signoff.sh`` while it writes the
hand-off views beside it. That script runs ``signoff run signoff/cfr.toml``
(modes func and shift, corners SS, TT and FF, extracted parasitics) and
the project's own checks below, goes on past a failed check and fails at
the end if any check failed. Only SIGNOFF PASS as the last line of the
command passes the first row. The results go to ``build/signoff/full/``
and ``build/signoff/own/``.

.. table:: Own checks of make signoff

   ==============  ===================================================  ==========================
   Check           What it holds                                        Limit
   ==============  ===================================================  ==========================
   scan_sim        shift through all 16 chains of the final netlist     every flop seen, no break
   reset_sim       four-state reset simulation of section 7.1           no unknown, reset values
   size            SLVT share of the final cells                        at most 25%
   floorplan       outline, utilization, aspect, pins, SRAMs, chains,   as in the floorplan check
                   free M7 bands, on the final DEF
   clock_tree      insertion delay and skew at SS over every register   350 ps and 80 ps
                   and SRAM clock pin, extracted parasitics
   latency         bench latency, every run and branch                  one value, at most 60
   liberty_models  setup and hold slack of each Liberty view against    10 ps at every port
                   the flat routed netlist and its SPEF, every port,
                   SS, TT and FF, mode func; waits for the views and
                   fails if writing them failed
   ==============  ===================================================  ==========================

The clock report takes the late arrival of the rising edge at each sink,
derates included, as its insertion delay, and the spread of those
arrivals as the skew. Clock gates are not sinks. It was seen to fail on
the first clock tree of run 4 (370 ps and 141 ps). The latency check reads
the bench figures of the sign-off report and was seen to fail on a report
with a latency of 61 clocks. The floorplan check was seen to fail on a DEF
whose die was widened to 760 µm.

The Liberty views take their port arcs from the flat netlist
(integration notes, section 2.1). With the views as OpenROAD writes them,
the model check failed at 199, 112 and 104 of 204 ports (SS, TT, FF),
because the model writer leaves the timing derates out of its check arcs
and gives each output one clock-to-output table from the late analysis.
The measured arcs pass at every port and corner on the routed database of
run 6 (commit 1cb31cf of the flow). The check was seen to fail on a copy
of the TT view with 20 ps added to the setup arc of ``tx0_in_i[3]``
(the port read 18.0 ps apart on setup, one port outside 10 ps).

The level is flat, so no timing across a hierarchy is needed.
