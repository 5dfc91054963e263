.. ------------------------------------------------------------------
.. run6_rc_correlation.rst : estimated parasitics against extraction
.. ------------------------------------------------------------------

=====================================================
Run 6: estimated parasitics against the extraction
=====================================================

The flow repairs cfr on estimated parasitics, with ``set_wire_rc`` at
placement and the per-layer ``set_layer_rc`` at global route, both from
the platform's ``setRC.tcl``. Run 6 read +19.0 ps of setup at global
route and −17.5 ps once routed and extracted, on the same netlist. This
record measures that gap net by net and path by path on run 6's
databases, and fits new values to the kit's extraction. The flow was not
changed, and the values are applied in a later run.

1 Method
========

``flow/rc_correlation.tcl`` runs in two passes of one OpenROAD session
each, at two threads, and ``flow/rc_correlation.py`` does the fit and the
comparison. The extracted pass loads run 6's ``5_3_route.odb`` and reads
the SPEF that the ECO stage extracted from it with
``rcx_patterns.rules`` (``eco/before_ss.spef`` and ``before_ff.spef``,
identical apart from the date). The estimate pass loads run 6's
``5_2_groute.odb`` with the routing layers and the capacity adjustment of
``flow/groute.tcl``.

::

   CFR_RC_PASS=extracted CFR_REFERENCE=build/flow CFR_BUILD=<folder> \
     openroad -threads 2 -exit flow/rc_correlation.tcl
   CFR_RC_PASS=estimate  CFR_REFERENCE=build/flow CFR_BUILD=<folder> \
     openroad -threads 2 -exit flow/rc_correlation.tcl

The two databases hold the same netlist. Every one of the 110,183
instances of ``5_2_groute.odb`` is in ``5_3_route.odb`` with the same
master, and every signal and clock net has the same pins. Detailed
routing added 117,936 filler and decap cells, which connect only to VDD
and VSS.

The estimate pass does not route again. ``5_2_groute.odb`` carries the
global route that the stage left after its own repair
(``grt::have_routes`` is true), and ``estimate_parasitics
-global_routing`` on it reads exactly the stage's final figures, +19.0 ps
setup and +10.0 ps hold. A fresh global route would have given a
different estimate from the one that the repair saw.

To find the length that each estimate gives a net on each layer, the
estimate was written as SPEF once per layer with that layer at
1 kΩ/µm and 1 fF/µm and every other layer, via and wire at 10⁻⁹. The
placement estimate was written once with the signal wire at 1 fF/µm and
the clock wire at 2 fF/µm, which also marks the 236 nets that it treats
as clock nets. These unit runs add up to the platform estimate of every
net within 0.0001 fF and 0.007 Ω.

Net capacitance is the SPEF total of each net (ground and coupling), and
net resistance is the sum of its resistors. Timing is setup at SS with
scan_en held at 0, TNS, and hold at FF with scan_en free, as the flow
reads them. The 300 worst setup endpoints of the extraction were
also timed in every other state, and the wire and cell arcs that the
paths of both states share were compared arc by arc.

2 Results
=========

2.1 Timing
----------

The table below gives the same netlist with each parasitics state. The
fitted values are those of section 3.

.. table:: Timing of run 6's netlist, ps

   ================================  =========  =========  =========
   Parasitics                        Setup SS   TNS        Hold FF
   ================================  =========  =========  =========
   Extraction (OpenRCX SPEF)         −17.5      −32.6      +1.4
   Placement, platform values        +23.7      0          +2.9
   Placement, fitted values          −20.5      −478.3     +7.2
   Global route, platform values     +19.0      0          +10.0
   Global route, fitted values       +11.8      0          +8.2
   ================================  =========  =========  =========

At global route the setup gap falls from 36.5 to 29.3 ps and the hold
gap from 8.6 to 6.8 ps. The placement estimate turns from 41.2 ps
optimistic to 3.0 ps pessimistic.

The next table gives the slack of each of the 300 worst extracted
endpoints in each estimate, less its extracted slack, and the delay ratio of
the arcs that the paths of both states have in common.

.. table:: 300 worst setup endpoints, estimate less extraction

   ======================  =======  ======  ======  ======  ===========  ==========  ==========  ==========
   Estimate                Mean     p50     p95     Max     Data delay   Capture     Wire arcs   Cell arcs
                           (ps)     (ps)    (ps)    (ps)    mean (ps)    clock (ps)  ratio       ratio
   ======================  =======  ======  ======  ======  ===========  ==========  ==========  ==========
   Placement, platform     +20.4    +16.5   +42.9   +59.9   −24.4        +38.8       0.731       0.987
   Placement, fitted       −2.4     −2.7    +14.4   +24.3   +2.1         +24.8       0.975       1.001
   Global route, platform  +4.1     +5.2    +17.5   +40.4   −9.3         +27.7       0.902       1.012
   Global route, fitted    −2.9     −2.1    +11.7   +31.9   −4.6         +19.2       0.973       1.017
   ======================  =======  ======  ======  ======  ===========  ==========  ==========  ==========

The wire-arc ratio is the summed wire delay of the shared arcs in the
estimate over that in the extraction (1,736 to 1,809 arcs a state),
and the cell-arc ratio the same for cell arcs.

2.2 Nets
--------

The table below compares each net's estimate with its extraction, as
the ratio of the sums over the class and the ratio of the median net.
Heavy nets are the 2,731 signal nets of at least 5 fF extracted.

.. table:: Net capacitance and resistance, estimate / extraction

   ============================  ======  ======  ======  ======  ======  ======  ======  ======
   Class                         Placement                       Global route
   ----------------------------  ------------------------------  ------------------------------
   \                             Platform        Fitted          Platform        Fitted
   ----------------------------  --------------  --------------  --------------  --------------
   \                             Sum     Median  Sum     Median  Sum     Median  Sum     Median
   ============================  ======  ======  ======  ======  ======  ======  ======  ======
   C, signal (105,557)           0.974   1.074   1.077   1.187   1.249   1.705   1.285   1.765
   C, heavy signal (2,731)       0.921   0.905   1.017   1.000   0.990   0.978   1.005   1.000
   C, clock (236)                1.075   1.084   1.000   1.008   1.447   1.539   1.314   1.415
   R, signal                     0.624   0.552   0.757   0.641   1.239   1.369   1.277   1.392
   R, heavy signal               0.861   0.827   1.092   1.051   1.042   1.052   1.120   1.131
   R, clock                      1.485   1.266   1.294   1.107   1.192   1.220   1.251   1.276
   ============================  ======  ======  ======  ======  ======  ======  ======  ======

With the platform values, the global-route estimate puts 58.7% of the
heavy nets below their extracted capacitance and the placement estimate
77.3%. The fitted values bring both to 50%.

2.3 Wire length by layer
------------------------

The router's own totals are given below for the global route and the
detailed route. The estimate's unit runs give 117,000 µm more on M2 than
the global route reports. That is most likely the connection that the
estimate adds from each pin to the centre of its global-routing cell, on
the lowest routing layer.

.. table:: Wire length by layer, µm

   =====  ==============  ==============  ================
   Layer  Global route    Detailed route  Estimate (units)
   =====  ==============  ==============  ================
   M1     0               0               0
   M2     188,983         148,323         306,022
   M3     165,364         178,793         167,145
   M4     87,977          127,336         88,122
   M5     11,353          12,752          11,374
   M6     11,946          12,671          11,973
   M7     40              44              40
   =====  ==============  ==============  ================

::

   [INFO GRT-0278] Global route wire length by layer:
   M2      188982.93um    40%
   M4      87976.65um    18%
   [INFO GRT-0279] Detailed route wire length by layer:
   M2      148322.92um    30%
   M4      127336.03um    26%

Neither estimate nor the detailed route puts wire on M1, so the near-zero
M1 capacitance of the platform file changes no figure of this design.

3 Fitted values
===============

The capacitance of M2 to M6 is a non-negative least-squares fit of the
heavy nets' extracted capacitance to their estimated length per layer,
scaled until the sum and the median of the class reach the extraction.
Resistance is fitted the same way to the summed resistance less the
vias, which keep the platform values. It is then scaled by 1.157, so
that the wire delay of the shared arcs on the 300 worst paths, taken to
scale with each net's resistance and capacitance, reaches the
extraction. M7 carries 0.03% of the heavy nets' length, too little to fit,
so it keeps the platform value times the mean factor of the fitted
layers. M1 carries no estimated wire and keeps the platform value. The
placement values are the ratio of the sums over the heavy signal nets
and over the clock nets, with the same scaling.

.. table:: Proposed values, R in kΩ/µm and C in fF/µm

   =============  ==========  ==========  ======  ==========  ==========  ======
   Layer or wire  R platform  R fitted    Ratio   C platform  C fitted    Ratio
   =============  ==========  ==========  ======  ==========  ==========  ======
   M1             0.07042     0.07042     1.00    1e-10       1e-10       1.00
   M2             0.04623     0.04576     0.99    0.18454     0.19016     1.03
   M3             0.03633     0.04284     1.18    0.15396     0.16222     1.05
   M4             0.02031     0.02291     1.13    0.18943     0.18874     1.00
   M5             0.01930     0.02108     1.09    0.17159     0.13230     0.77
   M6             0.01186     0.01359     1.15    0.17615     0.19004     1.08
   M7             0.01253     0.01387     1.11    0.14703     0.14498     0.99
   Signal wire    0.03232     0.04154     1.29    0.17332     0.19158     1.11
   Clock wire     0.05140     0.04437     0.86    0.14455     0.13443     0.93
   =============  ==========  ==========  ======  ==========  ==========  ======

A first fit weighed every net by its relative error and scaled the
values until the median net of each class reached the extraction. It
raised the short nets, which the global route already overestimates, and
multiplied the signal wire resistance of placement by 3.45. Placement then
read −279.9 ps of setup and global route −13.8 ps with −3.5 ps of hold, so
that fit was dropped for the one above.

The script writes the values in the form of the platform file, with its
via values unchanged.

::

   set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
   set_layer_rc -layer M2 -resistance 4.57622e-02 -capacitance 1.90157e-01
   set_layer_rc -layer M3 -resistance 4.28376e-02 -capacitance 1.62224e-01
   set_layer_rc -layer M4 -resistance 2.29107e-02 -capacitance 1.88743e-01
   set_layer_rc -layer M5 -resistance 2.10824e-02 -capacitance 1.32300e-01
   set_layer_rc -layer M6 -resistance 1.35875e-02 -capacitance 1.90042e-01
   set_layer_rc -layer M7 -resistance 1.38721e-02 -capacitance 1.44983e-01
   set_wire_rc -signal -resistance 4.15449e-02 -capacitance 1.91578e-01
   set_wire_rc -clock -resistance 4.43717e-02 -capacitance 1.34431e-01

4 Cause
=======

The platform values are not optimistic per unit length. Summed over the
heavy nets, the global-route estimate reads 0.99 of the extracted
capacitance and 1.04 of the extracted resistance. Most nets are short,
and there the estimate is far above the extraction (1.7 times the
capacitance at the median net), most likely because of the pin
connections of section 2.3. The estimate of a whole net is therefore
pessimistic, and its setup figure is still optimistic, for two reasons.
The wire delay on the worst paths was 10% short at global route and 27%
short at placement, where the signal wire resistance of the platform is
0.62 of the extraction in sum. The worst paths also run through
high-fanout nets whose capacitance scatters by ±15% around the fit
(p10 0.89, p90 1.17 after it), and the extraction's worst paths are
those whose nets lie at the high end of that spread.

The worst path of run 6 shows this. From ``last_bin[3]`` of branch 0 to
``take_amount[0]`` the data path took 715.4 ps extracted and 673.7 ps at
global route. Its fan-out tree of ``last_bin`` (three buffers of fanout
10) was 17 ps slower extracted, with 8 to 14% more load and up to 27%
more wire delay, and ``_17479_`` (NAND2x1) then drove 22.3 fF with a
199 ps slew. The path at global route leaves the tree through another
gate. The clock reached both ends about 27 ps later in the estimate,
which left the skew within 3 ps.

The lines below are from ``report_checks -fields {cap slew fanout}`` on
the extraction and then on the global-route estimate with the platform
values.

::

       10   23.4   71.9   37.2  462.2 ^ u_branch0/u_histogram/_16412_/Y (BUFx4f_ASAP7_75t_SL)
               109.3   29.0  491.3 ^ u_branch0/u_histogram/_16959_/A (BUFx2_ASAP7_75t_SL)
       10   24.6  136.4   78.0  569.3 ^ u_branch0/u_histogram/_16959_/Y (BUFx2_ASAP7_75t_SL)
        6   22.3  199.4  117.8  695.9 v u_branch0/u_histogram/_17479_/Y (NAND2x1_ASAP7_75t_L)

::

       10   21.5   66.3   37.3  488.0 ^ u_branch0/u_histogram/_16412_/Y (BUFx4f_ASAP7_75t_SL)
                92.4   22.8  510.8 ^ u_branch0/u_histogram/_16959_/A (BUFx2_ASAP7_75t_SL)
       10   21.6  119.2   71.4  582.2 ^ u_branch0/u_histogram/_16959_/Y (BUFx2_ASAP7_75t_SL)
        6   17.1  118.7   94.7  681.7 v u_branch0/u_histogram/_16988_/Y (NOR2x2_ASAP7_75t_R)

The fitted values remove the mean bias on the worst paths (−2.9 ps at
global route, −2.4 ps at placement), and what is left is scatter.
Per-layer values cannot follow one net's route, so the repair margin has
to cover it. With the fitted values the 300 worst paths were within 11.7 ps at
p95, 21.5 ps at p99 and 31.9 ps at the worst, against the 20 ps setup
margin of ``flow/settings.tcl``. The six paths over 20 ps all end in the
histograms (``take_bin``, ``take_amount``, ``last_bin`` and
``lookup_extra`` registers), and the worst starts at ``last_bin[3]``,
whose fan-out the RTL has since replaced.

The clock nets stay 1.31 times over in capacitance at global route,
because ``set_layer_rc`` has no class and the fit follows the signal
nets. The lower M5 capacitance takes some of it off. Since launch and
capture move together, the effect on the worst paths' skew was small.

5 Not checked
=============

The following was not run or not compared:

- a flow run with the fitted values, so their effect on repair, area and
  the routed result is not known;
- other netlists and runs, since the fit rests on run 6 alone;
- the extraction itself against any other extractor, since it is the
  reference here;
- scan shift timing, the TT corner, slew and capacitance limits;
- whether ``set_wire_rc -clock -layer M5`` in ``flow/cts.tcl`` takes the
  M5 value of ``set_layer_rc`` or of the LEF;
- the choice of 5 fF for heavy nets, which selects by extracted value
  and so leans toward higher fitted values.

The wire-arc ratios after the fit (0.973 and 0.975) fall short of 1.0,
most likely because the fit took each net's wire delay to scale with its
whole capacitance factor, while the capacitance of the load pins does
not scale.
