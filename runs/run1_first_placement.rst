.. ------------------------------------------------------------------
.. run1_first_placement.rst : first full-size placement at SS
.. ------------------------------------------------------------------

======================================
Run 1: first full-size placement
======================================

The full RTL of commit e4ff4eb was synthesised and placed with the flow of
commit ee6d691 (``make place``, 8 threads). Synthesis gave 98,321 cells
and 13,220 flops, against a plan of about 52,000 cells and 10,500 flops.
The outline at 54% came to 187.92 × 135.0 µm of core.

Placed timing at SS, with scan flops, clock gates, 5% derate and 25 ps of
uncertainty, missed by 153 ps. The repair log ended as follows.

::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS    |  StTNS    | Viol | Worst
   final|       6 |    3369 |      337 |     12 | 220 | +0.4% | -148.251 | -75723.9  | 1840 | u_branch0/u_power/square_i[29]
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst slack of each unit, read with OpenSTA from the placed database
with scan_en held low, is listed below.

.. table:: Worst placed slack by unit, run 1

   ============================  ==========  ====================================
   Unit                          Slack (ps)  Cause
   ============================  ==========  ====================================
   power, both instances         −153        16 × 16 square in one stage
   window engine                 −144        shape select and 16 × 14 multiply
   reciprocal square root        −133        T_amp × y1 in one stage
   gain combiner                 −119        gain fans out to 32 partial products
   histogram                     −113        128-way round robin, sweep fan-out
   configuration handler         −104        AMPLITUDE square from the pin register
   branch input stage            −101        interval compare after rst_n
   ============================  ==========  ====================================

Three causes were found besides the logic depth. Every flop was an SDFHx1,
because the scan swap ran after synthesis and the layout stages still held
every SDF cell as don't-use, so no register could be sized up (a clock to
QN of 110 ps at 10 fF). ABC had been given the full 813.8 ps as its delay
target, so it relaxed every path to just inside the period and left nothing
for wires. Yosys mapped the multipliers as arrays, and a 16 × 16 product
took about 120 ps more than with Booth encoding.

The fixes that followed were the RTL retiming of the units above (commits
f4de31f and 4694e79), sizing of scan flops and clock gates after the swap,
Booth multipliers, LVT only and a 600 ps ABC target. SLVT came to 27.7% of
the placed cells in this run, over the 25% limit, which the LVT-only
synthesis addresses.

The hold check at FF before the clock tree read −4.7 ps into the histogram
SRAM of branch 1. No clock tree, routing or extraction was run.
