.. ------------------------------------------------------------------
.. arithmetic.rst : bit-exact data path of one branch
.. ------------------------------------------------------------------

=====================================
Martingale-CFR data path arithmetic
=====================================

Every operation below is on unsigned or signed integers of the stated
width. ``>>`` truncates toward minus infinity. Sample n of a branch is the
sample on its input ports at edge n. x[n] = (I, Q) is forced to (0, 0) when
its valid bit is 0.

1 Power
=======

::

   p[n] = I² + Q²                        32 bits unsigned, at most 2^31

2 Peak rule
===========

Sample n is a qualified peak when all of these hold:

- valid[n] and the branch is enabled for sample n
- p[n] > T_pow[n]
- p[n] ≥ p[n − 1] and p[n] > p[n + 1]

Neighbours count with their own power, zero when invalid. Two peaks are at
least two samples apart.

3 Clip gain and depth
=====================

The clip gain r[n] is computed for every sample. It is 32,768 (1.0) when
the branch is disabled for sample n or p[n] ≤ T_pow[n]. Otherwise it comes
from a reciprocal square root of p[n]:

::

   e      = position of the leading one of p        0 to 31
   k      = e >> 1
   pn     = p << (30 − 2k)                           32 bits, 2^30 ≤ pn < 2^32
   index  = pn[31:26]                                16 to 63
   y0     = SEED[index]                              16 bits, Q1.15
   t1     = (y0 × y0) >> 14                          Q2.16
   mh     = pn >> 14                                 Q2.16, 18 bits
   t2     = (mh × t1) >> 16                          Q2.16
   t3     = 3 × 2^16 − t2                            Q2.16
   y1     = (y0 × t3) >> 17                          Q1.15
   r      = min(32768, (T_amp × y1) >> k)            Q1.15
   d      = 32768 − r                                Q1.15

The seed table has 48 entries, one for each index from 16 to 63:

::

   SEED[i] = round(2^15 / sqrt((i + 0.5) / 16))

round() takes halves away from zero. pn / 2^30 lies in [1, 4), so that
1/sqrt(p) = y1 × 2^−15 × 2^−k.

4 Window engines
================

A qualified peak at n claims the lowest-numbered engine of its branch that
is free. Engine e is free for the peak at n unless it was claimed by a peak
at m with n − 64 < m < n. A peak that finds no free engine counts in
PEAKS_MISSED and claims nothing. Every qualified peak counts in PEAKS.

The claim stores d[n] and the shape bit s[n] (CONTROL bit 2 in use for
sample n). The engine reads its SRAM words t = 0 to 63 and applies to
sample m = n − 32 + t the gain

::

   w      = word[t][13:0] if s = 0, else word[t][27:14]     Q1.13
   g[m]   = max(0, 32768 − ((d × w) >> 13))                Q1.15

5 Gain and clip
===============

For a sample m of an enabled branch:

::

   g_min  = minimum of g[m] over the engines with a tap on m, 32768 if none
   gain   = min(g_min, r[m])
   I_out  = sat16((I × gain + 16384) >> 15)
   Q_out  = sat16((Q × gain + 16384) >> 15)

sat16 limits to −32,768 and 32,767. SAMPLES_CLIPPED counts a valid sample
of an enabled branch with r[m] < g_min. A sample of a disabled branch
leaves unchanged.

6 Meters
========

The pre-limit meter adds p[n] of every valid input sample, and the
post-limit meter adds p_y = I_out² + Q_out² of the same samples at the
output. Each sums 2^N valid samples in 48 bits, then copies the sum to
POWER_PRE or POWER_POST and starts again from zero.

7 Histogram
===========

Each valid output sample of a branch whose histogram enable bit is 1 adds
one to bin b(p_y) of that branch:

::

   e      = position of the leading one of p_y
   b      = 0                                  if p_y < 2^15
   b      = 127                                if e = 31
   mant   = p_y >> (e − 8)                     256 to 511
   step   = number of C[j] ≤ mant, C = 279, 304, 332, 362, 395, 431, 470
   b      = 8 × (e − 15) + step                otherwise

C[j] is 256 × 2^(j/8) rounded, for j = 1 to 7. A bin holds a 64-bit count
and wraps.
