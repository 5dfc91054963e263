.. ------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ------------------------------------------------------------------

==================
Martingale-CFR runs
==================

Every run of the layout flow that decided something is listed below, with
its record where it has one. Timing is setup at SS (0.63 V, 100 C) with
scan_en held low, 5% derate and 25 ps of uncertainty, read with placement
parasitics. Hold is read at FF before the clock tree. No run has reached
global routing, so overflow and DRC counts do not exist yet.

.. table:: Runs

   =====  =======  ==========  =========  ==========  =========  ========  =====  =========  ===============
   Run    Commit   Stage       WNS (ps)   TNS (ns)    Hold (ps)  Overflow  DRC    Cells      Cell area (µm²)
   =====  =======  ==========  =========  ==========  =========  ========  =====  =========  ===============
   1      ee6d691  placed      −153.3     −63.9       −4.7       n/a       n/a    99,634     13,551.8
   2      4694e79  stopped     −334.8 ¹   n/a         n/a        n/a       n/a    97,654 ²   n/a
   3      29237db  placed      −4.9       −0.054      −8.4       n/a       n/a    99,069     13,309.8
   =====  =======  ==========  =========  ==========  =========  ========  =====  =========  ===============

¹ After global placement, before repair. ² After synthesis.

The records are ``run1_first_placement.rst``, ``run2_stopped_repair.rst``
and ``run3_placed_timing.rst``.
