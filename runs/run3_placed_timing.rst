.. ------------------------------------------------------------------
.. run3_placed_timing.rst : retimed RTL placed within the period
.. ------------------------------------------------------------------

======================================
Run 3: placed timing within the period
======================================

Run 3 took the RTL of commit 29237db through ``make place`` with 8
threads. It carries the retiming of runs 1 and 2, Booth multipliers, LVT
synthesis with a 600 ps ABC target, scan flops that may be sized after the
swap, and input acceptance without the ``rst_n`` pin. Synthesis gave
98,031 cells (79,465 logic cells without buffers) and 13,453 flops, and the
outline came to 187.81 × 132.84 µm of core at 54%.

Global placement left WNS at −214 ps with 2,396 failing endpoints. Timing
repair took 31 minutes and ended as follows.

::

   Iter  | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS  | Viol | Worst
   3300+ |      18 |    2742 |       70 |      5 |  34 | +0.1% | -18.195| -3599.9|  136 | u_branch1/gen_engine[0].u_engine/product_low_upper[15]
   final |      18 |    4695 |       70 |      5 |  36 | +0.1% | -0.059 | -330.1 |    2 | u_branch0/u_rsqrt/y1_low_s7[21]

After detailed placement the worst path runs from the gain combiner's
result register through the low square of the post-limit power unit:

::

   103.7  103.7 ^ u_branch1/u_gain_combine/result_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
          766.0   data arrival time
          761.0   data required time
           -4.9   slack (VIOLATED)

The figures before and after the changes are compared below.

.. table:: Placed timing at SS, run 1 against run 3

   ================================  ============  ============
   Figure                            Run 1         Run 3
   ================================  ============  ============
   WNS (ps)                          −153.3        −4.9
   TNS (ps)                          −63,930       −53.8
   Failing endpoints                 about 1,840   37
   Hold at FF before the tree (ps)   −4.7          −8.4
   Placed cells                      99,634        99,069
   SLVT share                        27.7%         3.4%
   Utilization after placement       58.3%         58.4%
   ================================  ============  ============

The remaining misses lie in the power units, the reciprocal square root,
the gain combiner, one window engine and the histograms, none worse than
−4.9 ps. They are within the 41 ps (5% of the period) allowed at this
stage and are left to repair after the clock tree. The hold miss at FF is
for the repair after the clock tree as well. ``make check`` passes on this
placement (16 chains of 840 and 841 flops, 20 free M7 bands, 33.7% of the
width). No clock tree, routing or extraction was run, and the figures use
placement parasitics.
