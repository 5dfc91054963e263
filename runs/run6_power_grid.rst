.. ------------------------------------------------------------------
.. run6_power_grid.rst : power grid sized for the SRAM rows
.. ------------------------------------------------------------------

==========================================
Run 6: power grid sized for the SRAM rows
==========================================

The sign-off of run 5 read a static drop of 4.69% on VDD and 3.01% on
VSS at TT, against 2% per rail, with the worst nodes at the supply pins
of the six window SRAMs along the north and south core edges. Run 6
rebuilt the macro from synthesis on a clean build folder with a new grid.
Its first attempt (6a) placed and routed globally on the first new grid
and was stopped before detailed routing, when the analysis at placement
showed that grid to be worse than run 5's on VSS. The figures below were
read with ``flow/ir_place.tcl`` (OpenROAD's static analysis at TT,
108 mW, the SRAMs at their Liberty power plus 2 or 5 mW) on one legalized
global placement of run 6a, with the grid of each row built on it in
turn.

Cause
=====

A window SRAM is 6.0 µm tall, so the core M6 pitch of 5.4 µm crosses it
once, and its whole current went through one M6 pair. The first new grid
added four M6 pairs over each window SRAM, and the drop rose on VSS.
The listing of the M6 straps showed why. Each pair ended about 2.3 µm
short of the edge that a window SRAM shares with its neighbour, because
the halo of each SRAM grid kept the other's straps out. Over that edge
lies an M7 group, so SRAMs 0 and 1 of the south row reached only one VSS
group each, and with the VSS pins moved 3.2 µm to their planned place the
nearer group was the one lost. A second diagnosis fed the south VSS
straps directly at the SRAMs. The SRAM's own feed then read 6.1 mV, and
the rest of the 26 mV came down one 0.544 µm M7 strap from the chip's M8
crossing 3 to 9 µm away.

::

   u_branch1/gen_engine\[1\].u_engine/u_ram/u_macro,VSS,M1,83.6710,4.3440,0.026120
   [WARNING PDN-0110] No via inserted between M6 and M7 at (76.4280, 1.2360) - (76.4480, 1.5240) on VSS

Fix
===

The M7 width table ends at 0.544 µm, so each net's pin became a group of
four such straps spread over 38 tracks around track 75 or 125, which
makes a group reach both SRAMs at a shared edge. The SRAM grids lost their
halo, M5 over the SRAMs went to 0.6 µm and the M6 pairs over window SRAMs
to 0.768 µm. M5 to M7 carried 4.3%, 5.4% and 0.14% of their routing
capacity in run 6a, so the denser grid costs no signal capacity that is
in use.

.. table:: Drop at placement, worst node, % of 0.7 V

   ===================================================  ======  ======
   Grid                                                 VDD     VSS
   ===================================================  ======  ======
   Run 5 grid (one strap a net, M7 pins as run 5)       7.56    4.90
   First new grid, M7 pins at tracks 75 and 125          4.36    8.31
   Straps 2.4 µm wide (beyond the width table) ¹         1.90    3.72
   Four 0.544 µm straps a net at ±6 and ±19 tracks,     1.68    1.68
   no halo, M5 0.6 µm, M6 0.768 µm (committed)
   ===================================================  ======  ======

¹ A diagnosis only, since the width table does not allow it.

On the placement of run 6 itself, after repair (``4_place``), the
committed grid reads 1.68% on VDD and 1.69% on VSS. The map below
(``flow/ir_map.py``) shows VDD on the left and VSS on the right, each
pin coloured from 0 to the 14.0 mV limit, the SRAM pins as squares. The
window SRAMs whose rail is fed 3 to 9 µm away remain the worst, and the
next is the clock gate of the threshold unit, before the tree.

.. image:: run6_ir_place.png

::

   VDD: worst 11.77 mV (1.68%) over 102822 pins
      11.77 mV    69.041  131.040  u_branch0/gen_engine\[0\].u_engine/u_ram/u_macro
      11.56 mV   106.297  131.040  u_branch0/gen_engine\[2\].u_engine/u_ram/u_macro
       8.45 mV    80.028   55.350  u_threshold/u_unit_gate/u_icg
   VSS: worst 11.81 mV (1.69%) over 102822 pins
      11.81 mV    69.041    4.344  u_branch1/gen_engine\[0\].u_engine/u_ram/u_macro
      11.79 mV   106.297    4.344  u_branch1/gen_engine\[2\].u_engine/u_ram/u_macro
      10.00 mV    80.028   55.620  u_threshold/u_unit_gate/u_icg

The same analysis reads the run 5 grid 1.6 times higher on VDD than the
sign-off did on the routed layout, so it serves to compare grids, and the
sign-off of the routed macro gives the figure.

Unchecked
=========

The drop of the committed grid on the routed macro is read by the
sign-off of run 6 (``ir``), and its row is in ``runs.rst``. The
histogram SRAM grid keeps M6 pairs at 1.536 µm and was not varied.
