.. ------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ------------------------------------------------------------------

===================
Martingale-CFR runs
===================

Every run of the layout flow that decided something is listed below, with
its record where it has one. Timing is setup at SS (0.63 V, 100 C) with
scan_en held low, 5% derate and 25 ps of uncertainty, read with the
parasitics of the stage named. Hold is read at FF, before the clock tree
for runs 1 to 3 and with the tree propagated from run 4 on. Runs 4 and 5
were made in a clean clone, which rebuilt the placement of run 3 with an
identical DEF.

.. table:: Runs

   =====  =======  ==========  =========  ==========  =========  ========  =====  =========  ===============
   Run    Commit   Stage       WNS (ps)   TNS (ns)    Hold (ps)  Overflow  DRC    Cells      Cell area (µm²)
   =====  =======  ==========  =========  ==========  =========  ========  =====  =========  ===============
   1      ee6d691  placed      −153.3     −63.9       −4.7       n/a       n/a    99,634     13,551.8
   2      4694e79  stopped     −334.8 ¹   n/a         n/a        n/a       n/a    97,654 ²   n/a
   3      29237db  placed      −4.9       −0.054      −8.4       n/a       n/a    99,069     13,309.8
   4      d4a31d0  clock tree  +4.6       0           +4.9       n/a       n/a    n/a        n/a
   5      56123ed  global rt.  +2.3       0           +5.0       0         n/a    n/a        15,387 ³
   5      2dab3d2  sign-off    −19.0      −0.106      −1.3       0         0      105,093    14,046.4
   6a     d79c982  global rt.  +18.0      0           +4.2       0         n/a    107,412    15,686 ³
   6      4fcae4c  global rt.  +19.0      0           +10.0      0         n/a    n/a        15,650 ³
   6      a04e7d5  sign-off    −17.5      −0.033      +1.4       0         0      107,039    14,309.1
   7      f52d6f9  global rt.  +17.0      0           +10.0      0         n/a    n/a        15,652 ³
   7      f28957d  extracted   −11.6      −0.032      +5.8       0         0      107,120    n/a
   7      ec2eb63  sign-off    +7.3 ⁴     0           +5.8 ⁴     0         0      107,120    14,311.2
   7b     71012b5  sign-off    +7.3       0           +5.8       0         0      107,120    14,311.2
   8      7b751bd  global rt.  +19.9      0           +10.0      0         n/a    n/a        15,625 ³
   8      7b751bd  extracted   +0.7       0           +3.3       0         0      106,513    n/a
   8      e0188e6  sign-off    +0.7       0           +3.3       0         0      106,513    14,284.9
   9      d53ca76  global rt.  +19.9      0           +10.0      0         n/a    n/a        15,625 ³
   9      d53ca76  sign-off    +0.7       0           +3.3       0         0      106,513    14,284.9
   10a    e9ff7a6  extracted   −5.0       −0.005      +3.3       0         0      106,513    n/a
   10b    31aa9ef  sign-off    +6.1       0           +3.3       0         0      106,516    14,285.2
   11     1677a3c  sign-off    +6.1       0           +3.3       0         0      106,516    14,285.2
   12     c848e8c  ECO route   +4.0 ⁵     0           +3.3 ⁵     0         0      n/a        n/a
   13     c942154  sign-off    +6.1       0           +3.3       0         0      106,516    14,285.2
   14     810a1ff  sign-off    +6.1       0           +3.3       0         0      106,516    14,285.2
   14r    41e5447  extracted   −34.3 ⁶    −0.099      +2.6       0         0      n/a        n/a
   14r    ba2784a  sign-off    +2.5 ⁶     0           +1.9       0         0      106,984    14,330
   15     68e43ea  sign-off    +6.1       0           +3.3       0         0      106,516    14,285.2
   15r    68e43ea  sign-off    +2.5 ⁷     0           +1.9       0         0      106,984    14,329.7
   =====  =======  ==========  =========  ==========  =========  ========  =====  =========  ===============

¹ After global placement, before repair. ² After synthesis. ³ Design area
as OpenROAD reports it (cells and SRAMs), 62% of the core. The sign-off row
of run 5 reads extracted parasitics, with hold at FF. ⁴ After the ECO,
extracted in the ECO stage; the sign-off passed setup and hold.
⁵ After the repair of the ECO route, before its route, as the stage
reports them; the run stopped before its extraction.
⁶ Revision 1 on release 1.1's final database: try 4 of the ECO, read by
the report stage, and try 6 after the SLVT swaps.
⁷ Revision 1, built in the same ``make signoff`` as run 15's release
1.1.

Run 6a rebuilt the macro from synthesis with the repair margins of
section 5.5 and the first new power grid, and was stopped before detailed
routing when the analysis at placement found that grid worse than run 5's
on VSS. It ran from the working tree of d79c982 with the flow changes that
4fcae4c then committed, except the grid. Its setup and hold are read after
repair at global route, with margins of 20 ps and 10 ps.

Run 7b is run 7's routed database with the ECO stage, fill, GDS, views
and sign-off run again after the fix of commit 00914f9. Its sign-off read
SIGNOFF OPEN, with ``clocks`` and ``rtl`` open.

Run 8 rebuilt the macro from synthesis with the RTL of commit a7eb127,
the leaf buffers of the clock tree moved onto their registers and the
fitted wire RC before routing. Its estimates use the fitted values, the
earlier runs' the platform's. Its sign-off read SIGNOFF PASS, and so did
the release run on the same database (release 1.0).

Run 9 rebuilt the macro with one ``make signoff RECORD=1`` in a clean
clone of commit d53ca76 with an empty build folder, and repeated run 8's
figures exactly. Its sign-off command read SIGNOFF PASS. Two own checks
failed in ``flow/signoff.sh`` itself, and the sign-off step was run again
at commit 73b97f6 on the same build folder. A buffer ECO trial on its
swapped database was stopped in its detailed route.

Run 10 ran the buffer ECO stage with its incremental route on run 9's
swapped database, in a copy of run 9's build folder, so every stage
before it is run 9's. Run 10a, the stage of commit e9ff7a6, finished its
route, but its one pin swap read −5.0 ps once extracted. Run 10b, the
stage of commit 31aa9ef, added three buffers and one upsize, read
+6.1 ps extracted, joined ``make signoff``, and the sign-off read SIGNOFF
PASS with every own check passed.

Run 11 rebuilt the macro with one ``make signoff RECORD=1`` in a clean
clone of commit 1677a3c with an empty build folder, both ECO stages
included, in 4 hours 54 minutes. Every database equals run 9's or run
10b's byte for byte, the sign-off read SIGNOFF PASS with every own check
passed, and ``runs/signoff.csv`` came out unchanged.

Run 12 was the first clean rebuild, with one ``make signoff RECORD=1``,
of the ECO stages that load TT beside SS and FF (commit cbde166), in a
clean clone of commit c848e8c. The machine was shut down 4 hours 55
minutes in, during the extraction gate of the ECO route. Every database
up to and including the routed ECO database equals run 11's byte for
byte; the final database, views and sign-off were not made.

Run 13 repeated run 12 with one ``make signoff RECORD=1`` in a clean
clone of commit c942154 with an empty build folder, in 4 hours 30
minutes. The sign-off read SIGNOFF PASS with every own check passed, and
``runs/signoff.csv`` came out unchanged: the ECO stages with TT loaded
made run 11's figures.

Run 14 rebuilt release 1.1 from an empty build folder (SIGNOFF PASS,
``runs/signoff.csv`` unchanged) and built revision 1 as an ECO on its
final database in six tries. Revision 1's sign-off passed 28 checks and
failed only frozen, on an except entry that matched nothing, which was
removed; frozen then passed alone. It was not one ``make signoff`` at
one commit.

Run 15 built release 1.1 and revision 1 with one ``make signoff
RECORD=1`` in a clean clone of commit 68e43ea with an empty build folder,
in 3 hours 0 minutes. Both sign-offs read SIGNOFF PASS with every own
check passed, and ``runs/signoff.csv`` came out unchanged. The release
run of revision 1 then read SIGNOFF PASS, and commit 68e43ea is release
1.2. The DEFs of its clock-tree database and of both final databases
equal run 14's.

The records are ``run1_first_placement.rst``, ``run2_stopped_repair.rst``,
``run3_placed_timing.rst``, ``run4_clock_tree.rst``,
``run5_route_signoff.rst``, ``run6_power_grid.rst``,
``run6_route_signoff.rst``, ``run6_rc_correlation.rst``,
``run7_route_signoff.rst``, ``run8_route_signoff.rst``,
``run9_confirmation.rst``, ``run10_eco_route.rst``,
``run11_confirmation.rst``, ``run12_confirmation.rst``,
``run13_confirmation.rst``, ``run14_revision1.rst`` and
``run15_release12.rst``. The sign-off
row of run 6 is the routed database without the ECO stage. The last
record times run 6's netlist with estimated and extracted parasitics and
adds no row.
