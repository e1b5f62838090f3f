..
   ============================================================================
   routed-pass.rst: the routed pass of crf, runs 16 to 18
   ============================================================================

====================================
Run record: routed pass (runs 16-18)
====================================

Run 17 is ``make signoff NUM_CORES=13`` in a fresh clone, on the frozen RTL (``d8b22d1``) and the
flow of the commits named below. Synthesis, floorplan and placement ran once with 8 threads and
gave databases identical to run 11's, byte for byte. The clock-tree stage ran twice, once before
and once after a change of the global-route settings, and both times gave a database identical to
run 15's (4_1_cts.odb). Stages from global routing on ran with 13 threads. Run 16 is the set of
global-route trials on run 15's clock-tree database that found the settings run 17 uses.

1 Global route
==============

With run 15's tree the flow's 30 congestion iterations did not reach zero overflow, and took 52
minutes (run 16, first trial). The congestion reports that the router writes every five
iterations show where the time went:

.. table:: Overflowing global-route cells by iteration, run 16

   =========== ======= ======= ======= ======= ======= =======
   Iteration   5       10      15      20      25      30
   =========== ======= ======= ======= ======= ======= =======
   Cells       1,890   734     177     80      33      14
   Minutes     6       13      20      30      41      52
   =========== ======= ======= ======= ======= ======= =======

The flow now stops after 20 iterations and hands the rest to the detailed router. Run 17's route:

::

   M2              415100        261157           62.91%             1 /  0 / 29
   M4              431021        291298           67.58%             3 /  0 / 125
   M6              644046        385104           59.79%             2 /  0 / 84
   Total          3225635       1836840           56.95%             7 /  2 / 254
   [INFO GRT-0303] Global routing runtime = 00:30:56

Two steps of the stock global-route stage then stopped on the overflow that the route had been
allowed to keep, and neither had any work to do in this flow:

- The incremental route that closes the stage (there is no repair between its start and end with
  ``SKIP_INCREMENTAL_REPAIR``) stopped with GRT-0116, since the flow calls it without
  ``-allow_congestion``.
- ``repair_antennas`` found 0 violations (the kit has no antenna rules and no diode cell), but left
  the stage without global routes, so the estimate after it stopped with EST-0005.

``flow/grt_pre.tcl`` skips the empty incremental route, refusing to run if a repair or power
recovery is switched on, and sets ``SKIP_ANTENNA_REPAIR``. Each of the three failures cost a
global route of 40 to 60 minutes, which is why run 17's global route is its third.

2 Timing at global route
========================

With global-route parasitics at SS the routed detours cost far more than the trials had shown:

::

   globalroute__timing__setup__ws    -1418.54
   globalroute__timing__setup__tns   -829517
   globalroute__timing__hold__ws     -196.284

The worst path runs from a collector operand to a lane result. Two of its nets carry most of the
delay, each a placement buffer driving loads across the hot spot:

::

   Fanout    Cap   Slew  Delay   Time   Description
        5  121.9   54.0   57.2  584.6 v place15694/Y (BUFx5_ASAP7_75t_L)
        1    0.8   85.6 1003.0 1587.6 v _82059_/Y (OR2x2_ASAP7_75t_L)
        3   85.3   44.8   63.7 1741.9 v place12623/Y (BUFx5_ASAP7_75t_L)
        5    4.5   61.8  567.5 2309.5 v place12622/Y (BUFx2_ASAP7_75t_L)

2,406 pins on 551 nets exceed the 320 ps slew limit, up to 2.8 ns. Placement buffered these nets
for their Steiner length, and the detours around the hot spot over column C's pin edge and the
north strip made them several times longer. The flow repairs them once, on the routed database,
in the ECO ahead of fill (``flow/eco.tcl``): extraction in a session of its own, repair_design,
setup and hold repair with the extracted parasitics, legalization of the new and resized cells
only, and a detailed route of the changed nets.

3 Detailed route
================

The detailed router's first iteration took 60 minutes with 13 threads (12 hours of CPU, 26 GB at
its peak) and left 94,768 violations, most of them on M2 to M4:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      195   1806      0   7619      0   2593      0   1076      0    161      0     71
   Short                0   6704    442   4992    190   4257    229   2606    154   1029     23    136
   eolKeepOut           0  18042      0   5800      0   7999      0   3148      0    721      0     55
   [INFO DRT-0199]   Number of violations = 94768.
   Total wire length = 1065808 um.

The second iteration had reached 60% with 61,983 violations after 47 minutes when the run was
stopped at the end of the session, so no routed database exists. At this rate the 40 iterations that the flow allows will not fit into one session on
this floorplan, and the count after the first iteration says that the router meets the same
crowding as the global router did.

4 Checks on the clock-tree database
===================================

Run 17's clock-tree database (``4_cts.odb``, equal to run 15's) was judged while the router ran.

``signoff run --only ... -D stage=4_cts`` (gate-level runs with the million-discard ring test):

.. table:: Logic and layout checks of signoff on run 17's clock-tree database

   ============ ======== ===========================================================
   Check        Result   Items
   ============ ======== ===========================================================
   size         pass     46,510 cells of 104,000 planned
   placement    pass     4 of 4
   macros       pass     7 of 7
   grid         fail     12,558 supply pins of late cells on no net, before the
                         final report's global_connect
   structure    pass     6 of 6 (the pending row is stale)
   crossings    pass     5 of 5 (the pending row is stale)
   equiv        pass     6 of 6 (the pending row is stale)
   rtl          pass     6 of 6 (the pending row is stale)
   gatesim      pass     24 of 24 (the pending row is stale), 1,912 s with 2 threads
   clocks       fail     needs routed nets to extract
   ============ ======== ===========================================================

The net-name clash of run 14 is gone, so the gate-level, structure, crossing, equivalence and RTL
rows are removed, and ``signoff/pending`` with them. On the clock-tree netlist each ring run of the
gate-level check took about 590 s of CPU (52 s on the synthesized netlist), most of it in the
million discarded writebacks, so that check now takes half an hour with 2 threads. The grid and clock items judge a stage that is not the final
one, and are not pending items of the routed design.

The views were written from the same database with placement estimates, the late view from the
latest arrivals and the early view from the earliest, each characterized at the loads of its own
axis. view-check passes within 0.1 ps at SS, TT and FF (it failed by up to 26 ps with the
single arc of ``write_timing_model``), and fails on a view with one arc moved by 20 ps. The row
check, with setup from the late views and hold from the early ones:

.. table:: Two abutted instances, worst over the west-east links

   ======== =============== ============================
   Corner   Setup ps        Hold ps (single-arc view)
   ======== =============== ============================
   SS       694.0           159.0 (180.6)
   FF       945.8           72.2 (84.9)
   ======== =============== ============================

5 Not run
=========

The ECO, fill, GDS, extraction, the views from an extracted SPEF, ``clock-check``,
``layout-check`` and ``scan-sim`` on a final database, and the whole ``signoff run`` of the
routed design did not run in this pass.

6 Next
======

The hot spot decides the rest of the pass. The crossing buses between regions W and E are to be
spread over the column height (the collector and merge registers of threads 8 to 15 held in bands
along region E that face the crossbar's bands in region W), and judged at global route by the
overflow left after 5 and 10 iterations and by the slew misses with global-route parasitics. The
detailed route and the ECO then run from that placement.

7 Run 18: the flow end to end
=============================

Run 18 is ``make signoff NUM_CORES=11`` in the kept build of run 17, at the flow of the commit
that adds ``flow/route.mk``. It started at detailed routing from run 17's global route (the
clock-tree and global-route stamps were saved again after ``backend.mk`` moved the detailed-route
setting into ``route.mk``, which changes no setting that those stages read). The flow ran to the
GDS; the ``signoff run`` that follows was stopped at the end of the session, so its verdict, the
own checks and the views of the routed design have not run.

Detailed route, two iterations (``DETAILED_ROUTE_END_ITERATION = 1`` ends at iteration 1,
counted from 0), 8,569 s with 11 threads::

   [INFO DRT-0199]   Number of violations = 94768.
   [INFO DRT-0199]   Number of violations = 40917.

ECO on the routed database (``flow/eco.tcl``), SS and FF with extracted parasitics::

   ECO before repair, extracted parasitics
   worst slack max -1618.0
   worst slack min -242.3
   tns max -1470277.5
   [INFO RSZ-0038] Inserted 474 buffers in 825 nets.          (31 s)
   final ... -266.639  ...  -607321.3                          (setup repair, 2,034 s)
   [INFO RSZ-0032] Inserted 3523 hold buffers.                (255 s, worst -3.5 ps left)
   ECO: 8527 cells added, 2999 existing cells resized or moved, 15124 nets to route again
   [INFO DRT-0199]   Number of violations = 303747.           (one iteration, 6,484 s)

The ECO's single detailed-route iteration over the 15,124 changed nets left 303,747 violations,
seven times the count it started from: in this crowding, new cells and wires cannot be routed in
one iteration. The final report (``6_report.json``, extracted parasitics, after the ECO):

::

   finish__timing__setup__ws   -1968.58
   finish__timing__setup__tns  -1.52456e+06
   finish__timing__hold__ws    1.33671

The routed picture below is the flow's own final routing image, scaled down; the white crosses
are the detailed router's violation markers.

.. image:: crf_routed.png

The part of ``signoff run signoff/crf.toml`` that ran before the stop, on the final database and
GDS of run 18:

::

   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed

The checks not yet reached (rtl, gatesim, routing, drc, lvs, power, ir, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, levels, goals, faults, record) have no
verdict from this run. With the router's violations and the setup slack above, routing, drc and
slack would fail.

8 Placement trial: keep-outs beside the SRAM pin bands
======================================================

Each SRAM has its 256 read-data and 256 write-data pins on every M4 track of its pin edge, in two
bands of 12.3 um (the kit's LEF), and the crossing nets peak where the upper macros' write-data
bands lie (y 73 to 86 um). A count of the crossing nets on run 17's placement gave 889 nets, 216
of them between y 80 and 90 um and 176 between 70 and 80 (about 148 M6 tracks in 10 um). A trial
in a separate build put placement blockages beside the pin bands of all eight macros. With the
blockage starting at the macro edge, detailed placement failed (DPL-0033), since the rows' end caps
stand inside it; a second trial, starting the blockage 2.7 um from the edge, was stopped at the
end of the session before placement ended. Neither gave a figure.
