.. ------------------------------------------------------------------
.. run14_revision1.rst : release 1.1 rebuilt and revision 1 ECO
.. ------------------------------------------------------------------

==================================================
Run 14: release 1.1 rebuilt and the revision 1 ECO
==================================================

Run 14 rebuilt release 1.1 from an empty build folder on a machine whose
build cache had been emptied, and then built revision 1 (READ_CLEAR and
the IDENT revision field) as an ECO on its final database. It was not one
``make signoff`` at one commit. The release 1.1 stages ran with ``make gds
report`` at commit 9cb7e4a, whose flow inputs are those of release 1.1.
The revision 1 ECO was written and run while they ran, and ``make
signoff RECORD=1 SIGNOFF_JOBS=14`` was then started at commit 3e37ba0
(later commits change documents only). Every release 1.1 stage kept its
content stamp, so the sign-off read the databases of the rebuild. Nothing
else ran on the machine during the routes.

.. table:: Stage times of release 1.1, runs 13 and 14

   =====================================  ==========  ==========  ============
   Stage                                  Run 13      Run 14      Peak memory
   =====================================  ==========  ==========  ============
   Synthesis                              6.5 min     3.1 min     0.5 GB
   Floorplan, pins, power grid, scan      3.3 min     1.5 min     1.6 GB
   Global placement                       2.7 min     1.4 min     1.5 GB
   Repair at placement                    32.1 min    16.8 min    1.5 GB
   Detailed placement                     2.7 min     1.5 min     2.2 GB
   Clock tree and repair                  25.0 min    19.6 min    2.3 GB
   Global route and repair                21.7 min    12.4 min    3.5 GB
   Fillers and detailed route             73.3 min    38.0 min    34.4 GB
   ECO, both sessions                     15.7 min    8.1 min     5.0 GB
   ECO route                              52.0 min    23.0 min    36.3 GB
   Final database, GDS, reports           6.2 min     3.0 min     3.2 GB
   =====================================  ==========  ==========  ============

The rebuild took 2 hours 12 minutes to the report stage. Why run 14 ran
about twice as fast as run 13 on the same inputs was not looked into.

1 Release 1.1
=============

The ECO route read the lines of runs 11 to 13, and the final database
had the same MD5 as the ECO route's (11fa6351…). The sign-off command
read SIGNOFF PASS for release 1.1 with 28 checks passed and 6 with nothing
to judge, and the record run left ``runs/signoff.csv`` unchanged:

::

   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.006124 hold_slack_ns=0.003329 ... power_mw=107.56

The mutation check caught 27 of 30 and 18 of 20 mutants, with 2 and 3
proved equivalent, as in run 11. The power check gives 1.32 mW of
leakage in the 107.6 mW at TT.

Seven own checks passed in the run: scan_sim (16 chains, 331 s), reset_sim,
size, floorplan, clock_tree and latency. liberty_models and the new
handoff_sdc failed without running, because the sign-off rule wrote the
views' exit status as ``$$?``, the shell's process number followed by a
question mark, which the checks read as a failed view. The rule was
fixed (commit 69ca389), and both checks were then run by hand on the
same views with the commands of ``flow/signoff.sh``, and passed:

::

   Corner SS: 204 ports, 0 outside 10 ps, largest difference setup 5.5 ps (scan_in[13]), hold 6.3 ps (tx0_in_valid)
   Corner TT: 204 ports, 0 outside 10 ps, largest difference setup 2.1 ps (scan_in[13]), hold 2.6 ps (tx0_in_valid)
   Corner FF: 204 ports, 0 outside 10 ps, largest difference setup 1.4 ps (scan_in[14]), hold 1.7 ps (tx0_in_valid)
   handoff_sdc: PASS (func and shift, 204 ports, largest difference 0.0 ps)

2 Revision 1 ECO
================

The revision 1 gates (``eco/rev1_logic.v``) are mapped alone by Yosys and
built into release 1.1's final database by ``flow/rev1_eco.tcl``. Four
tries were needed. Each cause and fix is listed below.

.. table:: Revision 1 ECO tries

   ===  ===================================  ================================================
   Try  Stopped by                           Fix
   ===  ===================================  ================================================
   1    EST-0104 in repair_design, after a   start timing from the extraction alone, new nets
        second global-route estimate on top  estimated from the placement with the fitted RC
        of the SPEF
   2    DPL-0033: the fillers that were put  fillers placed again by the release 1.1 command,
        back were overlapped by new ones,    whose names follow row and site
        since filler_placement ignores them
   3    DRT-1231 after 20 minutes, on the    wires of the signal nets of every cell beside a
        scan enable of a flip-flop beside a  new gate taken off as well, and a retry on any
        new gate                             pin still without access
   4    routed clean, but the extraction     last stage of the two low counter bits written as
        read −34.3 ps (TNS −98.6 ps) on      cells that the late old next state passes once or
        PEAKS[1] of branch 1: ABC had put    twice, counter bits with under 60 ps at D take
        the old next state, which comes      the clear through their reset, and clock nets of
        late behind the reset buffers,       the neighbouring cells keep their wires
        through OA21, OR5, OR4 and XNOR2
   ===  ===================================  ================================================

The placement estimate of try 4 read +113.9 ps on that path, with 0.5 fF
on each new net, where the extraction found 1.6 to 9.0 fF and the
reset register's output net, rerouted as a neighbour, went from 3.3 fF
to 8.1 fF. A pre-route estimate of a new gate's path is therefore not
trusted, and the routed result is judged by the report stage's
extraction.
