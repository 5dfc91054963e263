.. ------------------------------------------------------------------
.. run2_stopped_repair.rst : retimed RTL, Booth, LVT, stopped repair
.. ------------------------------------------------------------------

===========================================
Run 2: retimed RTL, repair stopped
===========================================

Run 2 took the retimed RTL of commit 4694e79 with Booth multipliers, LVT
synthesis, a 600 ps ABC target and scan flops free to be sized. Synthesis
gave 97,654 cells, 79,172 of them logic cells without buffers, and 13,389
flops. Global placement finished in 99 s.

Read after global placement with scan_en held low, the worst path ran from
the ``rst_n`` pin into the interval counter of branch 1:

::

   330.0  330.0 v input external delay
   309.8  639.8 v rst_n (in)                              fanout 19, 85.9 fF
   223.5  863.3 v u_branch1/_1077_/Y (AND3x4_ASAP7_75t_L)
   ...
         1101.5   data arrival time
         -334.8   slack (VIOLATED)

The raw pin had been added to the input acceptance of both branches so
that no sample is taken while ``rst_n`` is low. Samples taken in the four
clocks that the reset tree needs are flushed by the stage-4 reset anyway,
and the output register still blocks them at the pin, so the pin was taken
off the input path (commit 74a699a). The next worst paths were the sum of
the two cross products in the first stage of the power units (−298 ps in
``u_branch0/u_power_post``, 23 cells deep) and the 18 × 8 products of the
reciprocal square root (−117 ps). The cross products are now registered
apart and summed in the second stage.

Timing repair started at WNS −298 ps with 3,469 failing endpoints and had
printed no iteration after 35 minutes, against 9.5 minutes for the whole
repair of run 1. It was stopped, because it was not converging, and no
placed timing exists for this run.
