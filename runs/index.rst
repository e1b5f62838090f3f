..
   ============================================================================
   index.rst: table of Quinebaug-CRF runs
   ============================================================================

==================
Quinebaug-CRF runs
==================

Every run that decided something is listed below, failed ones too, with the record that explains
it. Timing is at SS in ``func`` with ideal clocks and parasitics estimated from placement unless a
record says otherwise. Hold is at FF. Area is the design area that the flow reports, SRAMs
included. A dash means that the stage did not reach that figure.

.. table:: Runs

   ===== ========= ========= =========== ========== ========= ========= ========= ======= ==========
   Run   RTL       Variant   Stage       WNS ps     TNS ps    Hold ps   Overflow  DRC     Area um2
   ===== ========= ========= =========== ========== ========= ========= ========= ======= ==========
   1     279bbdf   l8        synthesis   -          -         -         -         -       19,064
   2     279bbdf   l6        synthesis   -          -         -         -         -       18,649
   3     279bbdf   l8        3_4 (3_5    -83.8      -360.1    -         -         -       -
                             failed)
   4     fd635b3   l8        3_5         +32.3      0         -14.4     -         -       20,414
   5     11d6296   head      3_5         +32.3      0         -14.4     -         -       20,414
   6     279bbdf   base      global      -85.3      -4,625    -         26,076    -       -
                             route trial
   7     fd635b3   pilot     global      -22.5      -398      -         3,629     -       20,403
                             route trial
   8     fd635b3   pilot2    global      -          -         -         6,127     -       20,393
                             route trial
   9     fd635b3   pilot     4_1 (CTS    -104.7     -80,687   -197.3    -         -       -
                             failed)
   10    fd635b3   cts       4_cts       +1.9       0         +2.6      -         -       -
   11    d8b22d1   base      4_cts       -26.9      -29       met       -         -       -
   12    fd635b3   cts2      4_cts       +1.0       0         +6.7      -         -       -
   13    d8b22d1   cts3      4_cts       +0.8       0         met       -         -       -
   14    d8b22d1   base      5_1 global  -          -         -         0         -       -
                             route
                             (stopped)
   15    d8b22d1   cts4      4_cts       +7.0       0         +9.7      -         -       -
   16    d8b22d1   cts4      5_1 global  -          -         -         197       -       -
                             route
                             (stopped)
   17    d8b22d1   base      5_2 first   -1,418.5   -829,517  -196.3    254       94,768  -
                             DRT
                             iteration
                             (stopped)
   18    d8b22d1   base      6_final     -1,968.6   -1.525e6  +1.3      254       303,747 -
                             (ECO, two
                             DRT
                             iterations)
   19    d8b22d1   base      6_final     -352.2     -1.249e6  -111.9    254       252,550 21,782
                             (repair at
                             GR, one DRT
                             iteration)
   20    d8b22d1   keepout   6_final     -271.9     -667,612  -17.4     123       230,277 21,529
                             trial (no
                             sign-off)
   21    d8b22d1   cugr      CUGR global -797.9     -389,619  -80.0     -         -       -
                             route trial
   22    d8b22d1   cand-a    5_1 global  -          -         -         -         -       -
                             route
                             (stopped)
   23    d8b22d1   cand-b    5_1 global  -          -         -         -         -       -
                             route
                             (stopped)
   24    d8b22d1   cand-c    5_1 global  -1,044.0   -1.012e6  -136.3    440       -       -
                             route
   25    d8b22d1   cand-d    5_1 global  -1,044.0   -1.012e6  -136.3    440       -       -
                             route
   26    d8b22d1   cand-d    5_1 global  -1,044.0   -1.012e6  -136.3    440       -       -
                             route
                             (setting
                             not
                             applied)
   27    d8b22d1   cand-e    5_1 global  -887.0     -1.354e6  -78.9     0         -       -
                             route
   27    d8b22d1   cand-e    repair at   -162.8     -499,219  +8.7      -         -       -
                             global
                             route
   28    d8b22d1   cand-f    5_1 global  -1,787.4   -420,865  -75.4     0         -       -
                             route
   29    d8b22d1   cand-g    5_1 global  -96.8      -9,484    +2.2      0         -       -
                             route
   29    d8b22d1   cand-g    repair at   +9.8       0         +10.0     -         -       -
                             global
                             route
   29    d8b22d1   cand-g    5_2 DRT     +10.2      0         +10.0     0         13,542  -
                             (stopped
                             in
                             iteration
                             7)
   30    d8b22d1   base      5_1 global  -774.3     -501,548  -162.7    1         -       -
                             route
   30    d8b22d1   base      repair at   -8.6       -17       +3.5      -         -       -
                             global
                             route
   30    d8b22d1   base      5_2 DRT     -8.6       -17       +3.5      1         63,560  -
                             (stopped
                             in
                             iteration
                             2)
   31    d8b22d1   base      5_1 global  -          -         -         446       -       -
                             route
   32    d8b22d1   cand-j    5_1 global  -          -         -         3,055     -       -
                             route
   33    d8b22d1   cand-g    5_1 global  -          -         -         624       -       -
                             route
   34    d8b22d1   cand-k    5_1 global  -          -         -         1,433     -       -
                             route
   35    d8b22d1   cand-k    5_1 global  -2,211.0   -1.212e6  -484.1    87        -       -
                             route
   36    d8b22d1   base      5_1 global  -          -         -         60        -       -
                             route
   37    d8b22d1   cand-n    5_1 global  -          -         -         1,053     -       -
                             route
   36    d8b22d1   base      repair at   -56.5      -206      +9.7      -         -       -
                             global
                             route
   36    d8b22d1   base      6_final     -209.7     -27,764   -7.7      60        4,906   -
                             (8 DRT
                             iterations,
                             no ECO,
                             signoff)
   38    d8b22d1   cand-o    5_1 global  -80.9      -8,626    -21.9     40        -       -
                             route
   38    d8b22d1   cand-o    5_2 DRT (7  +10.4      0         +10.0     40        2,966   -
                             iterations)
   39    d8b22d1   cand-p    5_1 global  +4.0       0         +1.9      0         -       -
                             route
   39    d8b22d1   cand-p    6_final (7  -55.3      -3,295    -10.6     0         560     -
                             DRT
                             iterations,
                             no ECO)
   40    d8b22d1   base      5_1 global  +4.0       0         +1.9      0         -       -
                             route
   40    d8b22d1   base      repair at   +61.7      0         +19.3     0         126,674 -
                             global
                             route, hold
                             20 ps (DRT
                             stopped
                             after
                             iteration
                             0)
   40    d8b22d1   base      repair at   +70.2      0         +10.2     0         136     -
                             global
                             route, hold
                             10 ps (DRT
                             stopped
                             after
                             iteration
                             13)
   41    d8b22d1   base      5_1 global  -12.0      -12       +2.8      0         -       -
                             route
   41    d8b22d1   base      repair at   +70.3      0         +10.1     0         -       -
                             global
                             route
   41    d8b22d1   base      6_final     -1.8       -1.8      +0.4      0         0       21,045
                             (signoff,
                             no ECO)
   42    d8b22d1   eco       ECO on run  -          -         -         -         -       -
                             41's 5_2
                             (DRT-1231,
                             stopped)
   43    d8b22d1   eco       ECO on run  -          -         -         -         17      -
                             41's 5_2
                             with probes
                             (stopped at
                             iteration
                             6)
   44    d8b22d1   base      5_2 route   +70.3      0         +10.1     0         0       -
                             (repair at
                             global
                             route)
   44    d8b22d1   base      6_final     +14.9      0         +7.9      0         0       21,054
                             (signoff,
                             ECO)
   45    d8b22d1   base      5_2 route   -          -         -         -         -       -
                             (stopped)
   46    d8b22d1   base      synthesis   -          -         -         -         -       -
                             (stopped)
   47    d8b22d1   eco       ECO on run  -1.8       -1.8      +1.6      -         1,247   -
                             44's 5_2,
                             swaps first
                             (stopped at
                             iteration
                             1)
   48    d8b22d1   base      6_final     +14.1      0         +8.5      0         0       21,053
                             (signoff,
                             ECO with
                             swaps)
   49    d8b22d1   base      6_final     +14.1      0         +8.5      0         0       21,053
                             (signoff of
                             v1.1, as
                             run 48)
   50    cb1a2bd   base      5_2 route   +70.0      0         +10.0     0         0       21,058
                             (GRT
                             repair)
   50    cb1a2bd   base      6_final     +18.5      0         +8.8      0         0       21,103
                             (signoff
                             FAIL:
                             gatesim,
                             slew)
   51    cb1a2bd   base      5_2 route   +70.0      0         +10.0     0         0       21,058
                             (GRT
                             repair)
   51    cb1a2bd   base      6_final     +18.5      0         +8.8      0         0       21,103
                             (signoff
                             PASS,
                             release
                             1.2)
   ===== ========= ========= =========== ========== ========= ========= ========= ======= ==========

Records:

- Runs 1 and 2: lanes.rst, the lane count at first synthesis (L stays 8).
- Runs 3 and 4: placed-timing.rst, the two port paths and their RTL fixes. Run 3's detailed
  placement stopped with DPL-0033 (end caps outside rows) in the floorplan scripts of that time,
  so its timing was read at 3_4.
- Run 5: the committed flow at ``11d6296`` (RTL as ``fd635b3``), placed again from synthesis with
  four threads. Its database and figures equal run 4's, so the flow repeats. Its outline is
  242.352 by 121.230 um at 47.92% starting utilization, and SLVT cells are 10.97% of the placed
  cells.
- Run 6: congestion.rst, a trial global route of an earlier placement (2 congestion iterations;
  the figures are with global-route parasitics).
- Runs 7 and 8: congestion.rst, sections 3 and 4. Both use the project's own global-route
  adjustments. Run 7 keeps the flow's placement density and run 8 lowers it. Run 7's placement
  also went through 30 congestion iterations outside the flow: the overflow fell to 0 in 19
  minutes, but the detours took WNS with ideal clocks to -666 ps.
- Runs 9 and 10: clock-tree.rst, the builder's own tree and the designed tree, each from the
  placement of run 7 (run 10 from the head placement of run 5). Run 9 stopped when detailed
  placement could not place 654 hold buffers. Run 10's figures are with placement parasitics.
- Runs 11 to 13: clock-tree.rst, sections 3 to 5. Run 11 is the placement made by ``make place``
  in a fresh clone of ``d8b22d1`` (4 threads), with the tree of run 10 and the scan reorder. Its
  first two attempts stopped, once at RSZ-0060 in hold repair and once in the reorder itself.
  Run 12 is the feeder tree on run 10's placement, run 13 the feeder tree with the reorder on run
  11's placement. "met" means hold met the flow's 10 ps repair margin in the flow's own session
  with both corners. Read one corner a session, run 13 gives -45.6 ps of setup at SS and -12.0 ps
  of hold at FF.
- Run 15: clock-tree.rst, section 6, gate groups by tile on run 11's placement, timed one corner
  a session.
- Run 14: first-pass.rst, ``make signoff`` in a fresh clone from run 13's clock-tree stage. Its
  global route ended with no overflow after 30 congestion iterations (31 minutes). Repair after
  global routing took 50 minutes, and the run was stopped at the end of the session in the
  incremental global route after it, before timing repair, detailed routing and sign-off.
- Run 16: routed-pass.rst, section 1, global-route trials on run 15's clock-tree database. With
  30 congestion iterations 197 overflows were left after 52 minutes, and the stage then stopped
  with GRT-0116; with 20 it stopped with EST-0005 after the antenna repair. Neither wrote a
  database.
- Run 17: routed-pass.rst, ``make signoff NUM_CORES=13`` in a fresh clone, with synthesis to the
  clock tree at 8 threads (equal to runs 11 and 15 byte for byte) and global routing on. Its
  timing is read with global-route parasitics, before any repair of the detours, and its DRC
  column is the detailed router's count after its first iteration. It was stopped at the end of
  the session in the second iteration of detailed routing.
- Run 18: routed-pass.rst, section 7, ``make signoff NUM_CORES=11`` from run 17's global route:
  two detailed-route iterations (40,917 violations), the ECO (setup -266.6 ps before its route,
  3,523 hold buffers), one ECO route iteration (303,747 violations), fill, final report and GDS.
  The ``signoff run`` after it was stopped at the end of the session, after 13 checks.
- Run 19: signoff-pass.rst, ``make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 8 --record"`` from an
  empty build on a new machine: synthesis to the clock tree with 8 threads, the same global route
  as run 17, repair on global-route parasitics ahead of the detailed router, one detailed-route
  iteration, no ECO, fill, final report, GDS, then ``signoff run`` (SIGNOFF FAIL: routing, drc,
  lvs, slack, clocks and electrical fail, 22 checks pass) and the own checks (clock-check fails,
  the rest pass). Its timing is the final report's, with extracted parasitics; its DRC column is
  the router's count after its one iteration.
- Runs 20 and 21: signoff-pass.rst, section 7. Run 20 is run 19's flow with keep-outs beside the
  SRAM pin bands, in a separate build, taken to the final report (no sign-off run); its row gives
  the final report's figures. Run 21 is a CUGR global route of run 19's clock-tree database
  outside the flow, timed with global-route parasitics.
- Runs 22 to 27: floorplan-candidates.rst, floorplan, grid and clock candidates judged at global
  route, each in a build folder of its own. Runs 22 and 23 were stopped in the global router's
  rounds that take the clock rule off one net at a time. Run 24 is the floorplan as committed,
  and run 25 equals it. Run 26's clock layer setting did not reach the router. Run 27 is run 24's
  placement with repeaters on the clock trunk and the tree builder's rules taken off, the flow as
  committed after it. Their timing is with global-route parasitics before any repair, and their
  overflow is the router's total after layer assignment (run 24: 2 overflowing cells in its
  congestion report after 30 iterations).
- Runs 28 and 29: floorplan-candidates.rst, sections 10 and 11. Both are run 24's placement with
  the scan-enable tree and the clock tree built again. Run 28 routes the most critical tenth of
  the nets first, and run 29 assigns layers by wire resistance too; run 29's settings are the
  flow's from then on. Timing as for runs 22 to 27; run 29's repair row is ``grt_repair.tcl`` run
  outside the flow with 6 threads.
- Run 29's detailed route: floorplan-candidates.rst, section 12, the flow's route stage with 12
  threads. Its timing is the repair's inside the stage, with global-route parasitics, and its DRC
  column is the router's count after iteration 6, when it was stopped at its two-hour limit.
- Run 30: floorplan-candidates.rst, section 13, a fresh clone of ``3e2f4ca`` from an empty build
  to global route with the flow's own targets at 8 threads. Its repair row is ``grt_repair.tcl``
  of ``3998c9a`` run outside the flow with 6 threads. Its detailed-route row is the flow's route stage with 12
  threads, section 16; the DRC column is the router's count after iteration 1.
- Runs 31 to 37: floorplan-candidates.rst, sections 18 to 20: the pin-access reserve at global
  route (runs 31, 33, 34), density caps (run 32), lane regions (runs 34, 35) and a reserve in the
  north strip alone (run 37), all judged at global route and none routed; run 36 is the flow of
  ``e6d2cca`` at global route. Each is rebuilt with the switches of ``place_pre.tcl`` and
  ``grt_pre.tcl`` from ``e6d2cca``.
- Run 36 routed: floorplan-candidates.rst, section 22. Run 36's global route taken on by the flow
  of ``bf6cb7d`` from the route stage, with ``DETAILED_ROUTE_END_ITERATION=7`` and ``CRF_ECO=0``
  on the command line, then ``signoff run -j 4 --record`` and the own checks on its database. The
  repair row is the repair inside the route stage, with global-route parasitics; the 6_final row
  gives ``signoff``'s slack figures (extracted parasitics) and the router's count after its eighth
  iteration.
- Runs 38 and 39: floorplan-candidates.rst, sections 23 and 24 (run 39's 6_final row: the
  slack of its ``signoff run``, extracted parasitics, and the router's count after
  its seventh iteration), the paired column plan from run
  36's synthesis, without (38) and with (39) the channel rows taken out; global route at 4 and 3
  threads, route stage at 10 and 11 threads with ``DETAILED_ROUTE_END_ITERATION=6``. The 5_2 row's
  timing is the repair's inside the stage.
- Run 40: floorplan-candidates.rst, section 26. ``make signoff SIGNOFF_ARGS="-j 8 --record"`` in
  a clean clone at 8 threads from an empty build, the paired plan as the flow's default. Its
  global route equals run 39's. The repair at global route ran with a hold margin of 30 ps
  (stopped in the hold repair), 20 ps (6,306 hold buffers, router stopped after its first
  iteration) and 10 ps, the flow's setting from ``2565aa9``; that route was stopped after
  iteration 13 with 136 violations, so the run has no routed database and no sign-off run. Its
  timing is with global-route parasitics after the repair, and its DRC column is the router's
  count.
- Run 41: floorplan-candidates.rst, section 27. The flow of ``95d3864`` (M7 straps kept off the
  writeback pins) in a clean clone at 8 threads, taken to global route only.
- Run 41 routed: floorplan-candidates.rst, section 28. ``make signoff SIGNOFF_ARGS="-j 8 --record"``
  in run 41's clean clone of ``95d3864`` from the route stage, at 8 threads. The 6_final row gives
  ``signoff``'s slack figures (extracted parasitics) and the router's final count.
- Run 42: floorplan-candidates.rst, section 29. The ECO (``CRF_ECO=1``) on a copy of run 41's
  routed database, in a clone of ``01e4963`` with the ECO files of the work tree that became
  ``859d0b2``, ORFS's own stage targets from fill to GDS at 8 threads. Its detailed route stopped
  with DRT-1231 in each of three tries, so it has no database.
- Run 43: floorplan-candidates.rst, section 30. The ECO of ``5b72b23`` with its probe routes on
  a copy of run 41's routed database, ORFS's own stage targets at 7 threads; its DRC column is
  the ECO router's count after its sixth iteration, when a memory guard stopped it.
- Run 44: floorplan-candidates.rst, section 31. ``make signoff SIGNOFF_ARGS="-j 8 --record"`` in
  a clean clone of ``47c7338`` from an empty build at the pinned 8 threads, with the ECO and its
  probe routes; the second ``signoff run`` and the release run on its database follow in the same
  section. The 6_final row gives ``signoff``'s slack figures (extracted parasitics); DRC is the
  router's count.
- Runs 45 and 46: floorplan-candidates.rst, section 32. ``make signoff`` in clean clones of
  ``bf1c352`` and ``fc56e69``, stopped in the route stage and in synthesis for the ECO's threshold
  swaps.
- Run 47: floorplan-candidates.rst, section 32. The ECO of ``18f40a6`` (threshold swaps first) on
  a copy of run 44's routed database, ORFS's own stage targets at 6 threads; its figures are the
  ECO's before its repair, and DRC is the ECO router's count after iteration 0, before a memory
  guard stopped it.
- Run 48: floorplan-candidates.rst, section 33. ``make signoff SIGNOFF_ARGS="-j 8 --record"`` in
  a clean clone of ``18f40a6`` from an empty build at the pinned 8 threads, the ECO with its
  threshold swaps first; the release run on its database, with its views, follows in the same
  section. The 6_final row gives ``signoff``'s slack figures; DRC is the router's count.
- Run 49: floorplan-candidates.rst, section 35. ``make signoff SIGNOFF_ARGS="-j 8 --record"`` in
  a clean clone of ``c16c8d9`` (``v1.1``) from an empty build at the pinned 8 threads: SIGNOFF
  PASS, with every output and figure the same as run 48's. DRC is the router's count.
- Run 50: floorplan-candidates.rst, section 36. ``make signoff SIGNOFF_ARGS="-j 8 --record"`` in
  a clean clone of ``4e9b39b`` (RTL ``cb1a2bd``, the two mends) from an empty build at the pinned
  8 threads. The 5_2 route row gives the repair's timing at global route, on global-route
  parasitics, the router's count after 41 iterations and the global route's area before its
  repair. Its ECO stopped with DRT-1231 in the router's iteration 1; taken a third time from the
  routed database with the ``flow/eco.tcl`` of ``7cea7d1`` it ran through, and ``make signoff``
  then ran on the clone checked out at ``9d10e49``. The 6_final row gives ``signoff``'s slack
  figures and the final report's area; DRC is the ECO router's count. SIGNOFF FAIL on gatesim
  (power-on on the synthesized netlist) and electrical (one pin's slew).
- Run 51: floorplan-candidates.rst, section 37. ``make flow`` in a clean clone of ``e8832ea``
  (RTL ``cb1a2bd``) from an empty build on a new machine at the pinned 8 threads. Every figure
  that it reached equals run 50's, the route's count after each iteration and the ECO's probes
  included, and the ECO ran through with its route's counts. Its final report, views and sign-off
  ran later in the same clone from the kept databases, at later commits whose stage manifests
  found every earlier stage's inputs unchanged: ``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a
  clean checkout of ``48cbf86`` and the release run on its database gave SIGNOFF PASS (release
  1.2). The 6_final row gives ``signoff``'s slack figures and the final report's area; DRC is the
  ECO router's count.
