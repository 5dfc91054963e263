.. ------------------------------------------------------------------
.. histogram_proof.rst : histogram count storage and pending bound
.. ------------------------------------------------------------------

1 Histogram count storage
=========================

Each of the 128 bins of a branch keeps its 64-bit count in three parts.
An 8-bit low counter in flops takes the increment of every sample. When it
wraps from 255 to 0 it raises the bin's 2-bit pending count by one. The
high part, always a multiple of 256, is held in the branch's
fakeram7_128x64. The count of bin b is

::

   count[b] = SRAM[b] + 256 × (pending[b] + in_flight[b]) + low[b]

where in_flight[b] is the pending amount that the flush unit has taken
from the bin but not yet written back. The low counters are clock gated
in groups of 16 bins, and so are the pending counts with their busy flags.

1.1 Flush
---------

A round-robin selector takes the whole pending count of one bin per flush
and marks the bin busy until the flush is written. A busy bin is not taken
again, so at most one flush per bin is in flight and no flush reads a word
that an older flush has yet to write. The flush reads the SRAM word, adds
256 × pending one clock after the data is captured, and writes the sum
back. At most two flushes are between their read and their write.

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

1.2 Readback, clear and latency
-------------------------------

A readback issued at edge t returns, with ``read_valid`` at edge t + 4,
the count of the bin as it stands after edge t. The SRAM samples the
address at edge t + 1. A flush of the same bin that was taken but not yet
written is added from the flush pipeline, and a word that the clear sweep
has not reached counts as zero. Readbacks can be issued in every clock.
The sweep writes zero to one word per free port clock, from bin 0 upward,
and flushes are held until it ends.

The table below gives the edges at which the histogram acts.

.. table:: Histogram timing

   =================================================  ==================
   Event                                              Edge
   =================================================  ==================
   low counter of a sample with ``in_valid`` at u     u + 3
   first readback that includes that sample           t = u + 3
   readback data for a read at t                      t + 4
   ``clear`` at c zeroes low and pending counts       c + 1
   ``rst`` at k zeroes low and pending counts         k
   end of the sweep without readbacks                 wipe edge + 128
   =================================================  ==================

Samples whose low-counter update falls on the zeroing edge are lost, which
is every sample with ``in_valid`` at c − 2 or earlier for a clear at c. A
clear during a sweep restarts it from bin 0.

1.3 Pending bound
-----------------

The bound rests on three conditions. At most one bin is incremented per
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

1.4 Worst case
--------------

The worst case is a backlog of all 128 bins. Every low count is brought to
255, then one sample per bin arrives in consecutive clocks while a
readback stream reads one bin every 4 clocks, followed by a long run of
samples into the bin that the round robin reaches last. The directed test
of this case and a random test with clears, resets and readbacks checked
every readback against a reference count and the pending counts at every
clock. The results are listed in the table below.

.. table:: Simulated worst case (RTL, Verilator)

   ==============================================  =========
   Quantity                                        Value
   ==============================================  =========
   backlog drained after the first burst sample    347 clocks
   largest backlog                                 97 bins
   largest pending count                           1
   longest busy time of a bin                      8 clocks
   readbacks checked against the reference         21,993
   ==============================================  =========

The simulated pending count stays at 1 because a bin that wraps during the
burst can take at most about 220 increments before the round robin reaches
it. The proof does not use this and keeps the bound at 2.
