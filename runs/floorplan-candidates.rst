..
   ============================================================================
   floorplan-candidates.rst: floorplan and grid candidates at global route
   ============================================================================

====================================================
Run record: floorplan candidates at global route
====================================================

Runs 22 to 27 took the frozen RTL (``d8b22d1``) through new floorplans, power grids and clock
settings to the global route, each in a build folder of its own, and judged them there, before
any detailed routing. Run 27 is the flow as committed after them. Runs 23 to 25 reuse run 22's
placement and differ from the clock tree on, runs 24 to 26 reuse run 23's clock tree, and run 27
builds its own. Run 22 ran at 8 threads, runs 23 to 27 at 6 threads for the clock tree and 2 to 6
for the global route, on the machine of run 19.

1 Starting point
================

Run 19's global route, read with ``scripts/routing_budget.tcl``, gave the figures below for the
regions that hold cells (usage is demand over the supply left after the grid and the reserve).

::

   region layer   tracks   supply um   blocked % reserve    after um   demand um   usage
   W      M3       1486      140730        4.5%     25%      100770       71066   70.5%
   W      M5       1115      105595       21.6%     15%       70358       50777   72.2%
   E      M3       1486      140730        4.6%     25%      100679       78106   77.6%
   E      M5       1115      105595       22.1%     15%       69877       59897   85.7%
   E      M6       1480       79162       18.5%      5%       61311       44210   72.1%
   BC     M6       1480       98420        0.9%      5%       92659       62232   67.2%
   N      M6        301       72233       21.9%      5%       53569       36638   68.4%

The grid took a fifth of M5 over the cells (2.16 um strap pairs and their via landings), and every
overflowing global-route cell was horizontal, over the upper half of columns B and C and in the
north strip above them (first map below, after 5 of the 20 congestion iterations).

.. image:: crf_run19_overflow5.png

Region E, not region W, carries the larger routing demand (63.2 um of wire per um2 against 55.0)
although it holds less cell area (2,794 um2 against 2,903), because the operands of threads 8 to
15 leave it for the crossbar in region W.

2 Power grid trial
==================

The new grid (M5 pairs at 5.4 um, one M6 pair across each SRAM between its pin bands) was built
on run 19's placement in place of the old one, outside the flow, and both were read with
``scripts/grid_share.tcl`` and ``scripts/grid_ir.tcl`` (OpenSTA power at SS with default activity,
each SRAM at 2 mW, M7 straps as sources).

.. table:: Power grid trial on run 19's placement

   ============================== =============== ===============
   Figure                         2.16 um M5      5.4 um M5
   ============================== =============== ===============
   M5 taken over the cells        13.17%          5.19%
   M3 and M4 taken over the cells 1.55%, 0.88%    0.62%, 0.35%
   V3 cuts over the cells         50,046          19,926
   Drop VDD, VSS (estimate)       1.56%, 1.60%    1.60%, 1.36%
   Worst point                    SRAM (VSS)      cells at 128.2, 109.9 um
   ============================== =============== ===============

The estimate read run 19's grid within 0.04 points of sign-off's ``ir`` check (1.58% and 1.62%).
Without the M6 pair across each SRAM, the SRAM's current would run on M5 alone from its edges,
and a hand estimate put that near 2.7%. A macro grid of denser M5 straps over the SRAMs alone was
tried first: pdngen trims such straps to the SRAM's supply pins, so they did not reach the M6
pairs in the halos and the SRAMs were left unfed. It was not used.

3 Candidates
============

Each candidate is listed below with what it changed against the run before it.

.. table:: Candidates

   ==== ======================================== ============ ============ =================
   Run  Change against the run before            Overflow, 5  Overflow, 10 Ended
   ==== ======================================== ============ ============ =================
   19   (reference)                              1,890        734          71 cells after 20
   22   5.4 um M5 grid, M6 pair across each      1,845        2,959        stopped
        SRAM, pin-escape keep-outs, density
        addon 0.10, double spacing on the 148
        clock trunk and feeder nets, clock nets
        on M5 to M7
   23   slew repair after the gate copies,       3,071        -            stopped
        double spacing on the 9 trunk nets only,
        clock nets on M4 to M7
   24   no trunk rule, 30 congestion iterations  3,033        361          2 cells after 30
   25   run 24 with no M6 reserve over the SRAMs as run 24    as run 24    as run 24
   ==== ======================================== ============ ============ =================

The overflow columns count overflowing global-route cells after 5 and 10 congestion iterations.

In run 22 the global router could not clear the north strip, and after its 20 iterations it took
the double-spacing rule off eight clock nets (GRT-0273) and ran all 20 again. Run 23 did the same
on ``clk_trunk``. Each round costs about 15 minutes, so both runs were stopped; the trunk rule is
applied only once a global route ends without overflow. In every run the tree builder keeps its
own double spacing on the 206 root nets of the subtrees it grows. Run 25's region adjustment of 0 changed
no capacity (``set_global_routing_region_adjustment`` only lowers a layer's resource), and its
route equalled run 24's.

Run 24 converged further than run 19 at every report (361 against 734 overflowing cells after 10
iterations, 59 against 80 after 20), and ended with 2 cells of overflow 1 after 30. Its layer
table still counts 440 units of overflow after layer assignment, 431 of them on M6, against 254 in
run 19; the map of its overflow after 5 iterations is below.

.. image:: crf_run24_overflow5.png

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              415287        244002           58.76%             1 /  0 /  1
   M3              580011        366233           63.14%             0 /  0 /  0
   M4              446719        302502           67.72%             0 /  0 /  0
   M5              642051        347336           54.10%             1 /  1 /  4
   M6              640145        353198           55.17%             2 /  0 / 431
   M7              627936        186137           29.64%             1 /  1 /  4
   Total          3352149       1799408           53.68%             5 /  2 / 440
   [INFO GRT-0018] Total wirelength: 1207602 um

With the grid at 5.4 um the M5 usage fell from 72.2% to 65.5% in region W and from 85.7% to 77.7%
in region E, and M6 from 72.1% to 67.6% in region E and from 68.4% to 60.8% in the north strip.
The full budget is in the specification's floorplan section. The placement after the clock tree
is below, with the keep-outs beside the SRAM pin edges.

.. image:: crf_run24_placed.png

4 Timing and clock tree at global route
=======================================

Run 24 was timed with ``scripts/grt_timing.tcl`` and ``scripts/check_clock.tcl`` on the
global-route parasitics, before any repair.

.. table:: Run 24 against run 19, global-route parasitics, before repair

   ================================ ============ ============
   Figure                           Run 19       Run 24
   ================================ ============ ============
   Setup WNS, ps                    -1,418.5     -1,044.0
   Setup TNS, ns                    -829.5       -1,012.4
   Hold WNS, ps                     -196.3       -136.3
   Clock insertion, ps              626.6        548.5
   Clock skew, ps                   317.9        260.0
   Port registers from mean, ps     138.8        145.5
   Collector to lane result, ps     244.9        219.0
   ================================ ============ ============

The worst setup path runs from ``u_core.u_issue.thread_select[0]`` in region W (70.4, 95.7 um)
through buffers in region E (160.9, 87.6 um) and back to an AO21 in region W (84.3, 89.8 um)
before the lane result register. It crosses columns B and C twice, and its two crossing nets read
99.6 fF and 85.0 fF (630 ps and 546 ps). The clock tree's mean arrival fell by 88 ps, but the
spread is still three times the limit.

5 The router's violations after repair (run 19)
===============================================

Run 19's detailed router left 252,550 violations after one iteration on the netlist repaired at
global route, where run 17's left 94,768 on the unrepaired one. The repair added 6,327 cells and
resized 536, and legalized them with every other cell locked. Counting the router's markers in
2 by 2 um bins (the report holds the first 10,000 markers of each kind, 60,000 of the 252,550),
bins of equal cell utilization held two to three times the markers where a fifth or more of the
cells were new.

::

   utilization   no new cells      under 20% new     20% new or more
                 bins  markers     bins  markers     bins  markers
   0.6           429   13.1        250   17.3         60   19.2
   0.7           271   11.1        165   19.0        111   37.8
   0.8           184   13.8        119   23.9        133   34.8
   0.9           171   21.0         83   25.4        141   43.6

The new cells went into the gaps left in bins that were already full, where their pins crowd the
lowest layers. The repair at global route is therefore kept only with fewer cells to add, which
needs the clock tree's detours and the long crossings above to shrink first.

6 The clock tree on the global routes
=====================================

Within each head of the tree (a feeder, branch buffer or SRAM tap) the registers of run 24 spread
by 20 ps at most on the global routes, so the skew lies between heads. The heads of region E
arrive 138 to 241 ps later than on placement estimates, against 17 to 64 ps for region W, and the
clock reaches their feeder buffers 143 to 150 ps later (27 to 31 ps in region W). The cause is one
net: ``clk_trunk``, from the root buffer at the north centre to the three region buffers, has a
half-perimeter of 131.5 um and was routed 410.4 um long (615.0 um for 134.4 um in run 19), down
and around the crowded north strip. Of the region nets below it (30 to 49 pins), ``clk_west`` and
``clk_east`` were routed within 10% of their half-perimeter and ``clk_centre`` at 1.8 times it
(2.6 times in run 19). The heads are listed below
by where their feeder buffers stand.

.. table:: Clock heads of run 24 in ps, placement estimates against global routes

   ======================== =============== =============== =============== ===============
   Feeders                  Input, placed   Input, routed   Mean, placed    Mean, routed
   ======================== =============== =============== =============== ===============
   43 in region W           124 to 239      152 to 269      295 to 315      322 to 376
   27 at the centre         117 to 240      170 to 285      298 to 313      329 to 537
   35 in region E           114 to 256      258 to 403      294 to 313      444 to 547
   ======================== =============== =============== =============== ===============

Run 27 puts repeaters on the trunk, at most 30 um apart, so that a detour of any trunk wire stays
short (``cts_pre.tcl``). Its figures are in section 8.

7 Repair on run 24's global route
=================================

Run 24's database went through the flow's repair at global route (``grt_repair.tcl``) outside
the flow. Slew and capacitance repair took setup from -1,044.0 to -440.1 ps (1,065 buffers on
545 nets), and setup repair to -141.0 ps. Hold repair found 2,265 endpoints and could not move
the worst, a scan enable pin (``u_core.u_collector.gen_operand[1].operand[250]``), past
-119.0 ps in 990 s. The legalization of its buffers with every other cell locked then failed
(DPL-0036), so the run wrote no database. ``grt_repair.tcl`` now runs a failed legalization again
with every cell free.

The scan enable reaches every flop from its port with a minimum input delay of 0 from the port
registers' clock arrival (the SDC's reference pin), so a flop whose clock arrives later than those
registers needs that difference as hold delay on its scan-enable path. With 260 ps of skew on the
global routes, the hold repair becomes a matter of the clock tree.

8 Clock trunk with repeaters (runs 26 and 27)
=============================================

Run 26 was to put the non-leaf clock nets on M5 to M7 without a rule, by ``MIN_CLK_ROUTING_LAYER``
on the command line of ``make do-grt``. The setting did not reach the router, and the route
equalled run 24's, so run 26 decides nothing.

Run 27 builds the clock tree again on run 24's placement with repeaters on the trunk at most
30 um apart (two on each side for ``clk``, five in all for ``ring_clk``), and takes the tree
builder's double spacing off its 206 subtree root nets ahead of the global route. A first attempt
kept those rules: the global router took them off one net at a time after its 30 iterations and
reran all 30 twice, and it was stopped in its third round. Without them the route ended after 30
iterations with no overflow after layer assignment, the first such route of the full design.
The trunk's five wires were routed 233 um long in all, none longer than 82 um. Its figures with
global-route parasitics, before repair, are below.

.. table:: Runs 19, 24 and 27 at global route, before repair

   ============================== ============ ============ ============
   Figure                         Run 19       Run 24       Run 27
   ============================== ============ ============ ============
   Overflow after layer           254          440          0
   assignment
   Overflowing cells after 10     734          361          542
   iterations
   Wire length, um                1,236,465    1,207,602    1,209,298
   Setup WNS, ps                  -1,418.5     -1,044.0     -887.0
   Setup TNS, ns                  -829.5       -1,012.4     -1,354.0
   Hold WNS, ps                   -196.3       -136.3       -78.9
   Clock insertion, ps            626.6        548.5        454.4
   Clock skew, ps                 317.9        260.0        168.3
   Port registers from mean, ps   138.8        145.5        70.5
   Collector to lane result, ps   244.9        219.0        57.5
   ============================== ============ ============ ============

After 10 iterations its overflow had gathered at the east edge of column C, where the operands of
threads 8 to 15 leave region E, and in the north strip above it (map below). The iterations after
it cleared both.

.. image:: crf_run27_overflow10.png

The registers' arrivals still spread from 328.8 to 454.4 ps; the heads of run 27 were not analysed
as in section 6. Setup TNS grew against run 24, and why was not traced. The worst setup endpoint
is now a clock gate's enable from ``scan_en`` (-474.7 ps).

9 Repair on run 27's global route
=================================

Run 27's database went through the same repair outside the flow, with the fallback of section 7
in place (not needed). The steps are compared with run 24's below.

.. table:: Repair at global route, runs 24 and 27

   ================================== ============== ==============
   Step                               Run 24         Run 27
   ================================== ============== ==============
   Before repair, setup / hold, ps    -1,044.0 /     -887.0 / -78.9
                                      -136.3
   Slew and capacitance repair        1,065 buffers  1,089 buffers
   After it, setup, ps                -440.1         -444.7
   Setup repair, repair's own WNS, ps -141.0         -123.8
   Hold repair                        stuck at       1,811 buffers,
                                      -119.0 ps      met
   Legalization                       failed         passed, cells
                                      (DPL-0036)     locked
   After repair, setup / hold, ps     -              -162.8 / +8.7
   Setup TNS after repair, ns         -              -499.2
   Cells added                        -              3,109
   ================================== ============== ==============

With the skew down to 168 ps the hold repair met its 10 ps margin with 1,811 buffers, and the
repair added 3,109 cells in all, against 6,327 new cells in run 19. Setup after repair is
-162.8 ps, so run 27 is not yet routed in detail.

After the repair the worst setup endpoints are the scan-enable pins of clock gates and flops,
timed from ``scan_en`` with its 563 ps input budget (-162.8 ps at a clock gate of the collector,
-139.8 ps at the writeback buffer's tags), and then the EX stage's lane result registers
(-138.9 ps at ``u_core.u_execute.lane_result[87]``).

::

   Endpoint                                                   Required Actual  Slack
   u_core.u_collector.gen_operand[3].u_gate.u_icg_x3y2/SE       1208.1 1370.9 -162.8 (VIOLATED)
   u_core.u_wb_buffer.gen_payload[0].tag[11]$_DFF_P_/SE         1180.9 1320.7 -139.8 (VIOLATED)
   u_core.u_execute.lane_result[87]$_DFF_P_/D                   1468.6 1607.5 -138.9 (VIOLATED)

10 Causes read from run 27 after repair
=======================================

Three causes were read from run 27's repaired database before any further run.

The scan enable ran from its input buffer through ten buffers across the core, 500 ps from the
port to the latest pin, because the placement's fanout repair had chained them along one path
through its 8,800 loads. Its worst endpoint was moreover timed from the ring clock's mean arrival
under the one-period bound of the ring-to-core crossing, since ``scan_en`` carries a budget on
each clock and the ring budget reached the core's registers too.

The worst EX path wandered. ``u_core.u_issue.thread_select[36]`` stands at (69, 100) um, and its
buffers at (41, 54), (83, 39), (127, 104) and (164, 71) brought the select to a crossbar mux in
region E at (167, 68), whose output went on through (204, 53), (144, 3) and (156, 42) to the ALU
at (90, 105). Placed, the lane result registers had at least +25.4 ps of slack with ideal clocks.

The global route had cleared its overflow by detours. Taking a net as detoured where its route
guides are longer than twice its pins' half-perimeter plus 20 um, 2,188 of 61,468 signal nets
were detoured, with 332,438 um of guides beyond their half-perimeters, mostly on M5 and M6 and in
the southern half of the core. ``net12651``, a select of 87 um half-perimeter from region E to
region W, was routed 742 um long, and the thread select that drives it reached 67 fF.

A probe on run 24's placement gave the 63 nets of at least 32 loads over at least 100 um of
half-perimeter balanced trees like the scan enable's. It took the placed setup from +25.4 to
-88.2 ps with ideal clocks, because every load then sits four or five buffers deep and the most
critical loads lose the short path that the fanout repair had given them. The probe was not
taken into the flow, and only ``scan_en`` gets a tree of its own.

11 Scan-enable tree and timing-driven global route (runs 28 and 29)
===================================================================

Both runs start from run 24's placement and build the clock tree again with the flow of this
section. ``scan_tree.tcl`` replaces the scan enable's 251 buffers by a tree of four-way splits
(107 clock-gate enables on a tree of their own, 8,737 other loads on the main tree), and the SDC
of these runs set the scan budgets' crossings false (section 15 replaces that by a bound). The
tree step then ends with setup at +10.2 ps with placement parasitics (run 27: +7.3 ps).

Run 28 routes the most critical tenth of the nets first (``-critical_nets_percentage 10``). Run
29 assigns layers by wire resistance as well (``ENABLE_RESISTANCE_AWARE``). Both global routes
end after their 30 iterations with no overflow. The effect of resistance-aware assignment alone
was not measured.

.. table:: Runs 27, 28 and 29 at global route

   ================================== ============ ============ ============
   Figure                             Run 27       Run 28       Run 29
   ================================== ============ ============ ============
   Overflow after layer assignment    0            0            0
   Wire length, um                    1,209,298    1,220,693    1,137,069
   Global route time                  -            21 min 35 s  25 min 50 s
   Setup WNS before repair, ps        -887.0       -1,787.4     -96.8
   Setup TNS before repair, ns        -1,354.0     -420.9       -9.5
   Hold WNS before repair, ps         -78.9        -75.4        +2.2
   Clock insertion, ps                454.4        -            351.5
   Clock skew, ps                     168.3        -            108.7
   Port registers from mean, ps       70.5         -            14.8
   Collector to lane result, ps       57.5         -            26.8
   Setup / hold after repair, ps      -162.8 /     -            +9.8 / +10.0
                                      +8.7
   Cells added by repair              3,109        -            578
   ================================== ============ ============ ============

Run 28's repair was stopped once run 29's figures were in, and its clock tree was not judged. In
run 29 the registers' arrivals span 320.2 to 351.5 ps and the SRAM clock pins 242.8 to
297.2 ps, so the skew now lies between the SRAM taps and the registers, which the taps lead by
40 ps by design. Layer usage after layer assignment is below.

.. table:: Run 29, layer usage at global route

   ====== ============= =========== =======
   Layer  Resource      Demand      Usage
   ====== ============= =========== =======
   M2     415,271       240,884     58.0%
   M3     580,011       350,430     60.4%
   M4     446,719       290,630     65.1%
   M5     642,051       283,052     44.1%
   M6     640,145       324,780     50.7%
   M7     627,936       197,712     31.5%
   ====== ============= =========== =======

The repair at global route took about five minutes: 483 buffers for slew and capacitance, then
95 cells for setup and hold. One slew miss is left (337.8 ps at ``_56094_/A2``). Run 29 meets the
conditions for detailed routing (no overflow, setup within 60 ps with global-route parasitics).

12 Detailed route of run 29
===========================

Run 29 went on with the flow's route stage (``make do-5_2_route`` in its build, 12 threads). The
repair at global route ran inside the stage as in section 11 (575 cells, setup +10.2 ps, hold
+10.0 ps), and the detailed router then ran its iterations below. It was stopped in its eighth
iteration, two hours after it started, with 13,542 violations left, so no database was written
and the ECO, the final report and the sign-off run did not take place.

.. table:: Run 29, detailed-route iterations

   ========= ============ =========
   Iteration Violations   Time
   ========= ============ =========
   0         80,149       13 min 18 s
   1         43,681       15 min 42 s
   2         42,758       14 min 13 s
   3         21,616       20 min 8 s
   4         16,380       17 min 26 s
   5         14,229       15 min 47 s
   6         13,542       15 min 20 s
   ========= ============ =========

The report after iteration 5 places the violations as below (20 um tiles, counts by the centre
of each marker). Of the 14,229, 8,490 lie in the north strip between x = 120 and 180 um,
above column C and the west end of region E, and another 4,617 along region E's west edge below
it, where column C's pins face region E. The rest of the core is nearly clean.

::

   y \ x    40    60    80   100   120   140   160   180
    100      0     0     0    11  1634  5427  1429     0
     80      0     0    17     0     0   138  1750     0
     60      1    25    17     0    44   451  1637     2
     40      0    43     0     0     0   174  1157    41
     20     12    39     0     0     0     0    73     0
      0     35    15     0     0     0     0    40    17

In the north strip over x = 130 to 160 um the markers are on M2 (3,763), M4 (2,195) and M3
(1,825), end-of-line keep-outs (4,066) and shorts (2,671). Of the 14,024 net references in them,
9,857 are nets of the fanout repair's buffers, which distribute the crossbar's selects from
their registers in that strip (``u_core.u_issue.thread_select`` stands at x = 67 to 173 um,
y = 87 to 119 um, and the lane result registers at x = 71 to 205 um). Pin density there is the
core's usual 30 pins per um2, but the strip is 19 um tall, has no M2 to M4 below it over the
columns, and carries the traffic between regions W and E that does not cross on M6. The global
route saw no overflow there, so its capacity model does not show this crowding. The cause is to
be removed at placement: the crossbar's select distribution and the lanes need room outside
the strip over the columns, or a lower density there.

13 The committed flow from an empty build (run 30)
==================================================

Run 30 is a fresh clone of ``3e2f4ca`` taken from an empty build to global route by the flow's
own targets at 8 threads (``make`` of ORFS's ``grt`` with the stage manifests), beside run 29's
detailed route. Its placement differs from run 24's, which runs 27 to 29 reuse: the placed
databases differ from the first global placement on, and the SDC's new scan-budget exceptions,
which the timing-driven placer reads, are the only change to its inputs since run 24 besides
comments (not traced further). Its repair at global route was run outside the flow with 6
threads, after the fix of the tap trim (section 14).

.. table:: Runs 29 and 30 at global route

   ================================== ============== ==============
   Figure                             Run 29         Run 30
   ================================== ============== ==============
   Placement                          run 24's       its own
   Overflow after layer assignment    0              1 (M6)
   Wire length, um                    1,137,069      1,243,234
   Setup WNS before repair, ps        -96.8          -774.3
   Setup TNS before repair, ns        -9.5           -501.5
   Hold WNS before repair, ps         +2.2           -162.7
   Clock insertion, ps                351.5          557.5
   Clock skew, ps                     108.7          309.4
   Port registers from mean, ps       14.8           142.2
   Collector to lane result, ps       26.8           67.3
   Cells added by repair              578            2,111
   Setup / hold after repair, ps      +9.8 / +10.0   -8.6 / +3.5
   ================================== ============== ==============

Run 30 too is within the 60 ps that detailed routing waits for, but its clock tree is not. Its
latest registers hang below the export buffer's clock gates in the south strip, whose clock pins
read up to 500.9 ps of slew after repair, so a feeder of the tree was routed long. The two runs
show that the tree and the timing at global route still depend on where the router happens to
detour a few long nets, and the clock items stay open on both.

14 SRAM tap trim, and two probes for the north strip
====================================================

On run 29's global route one tap alone set the skew: bank3_lo's SRAM was clocked at 242.8 ps,
the other seven at 279.4 to 297.2 ps, and the registers at 320.2 to 351.5 ps. ``tap_trim.tcl``
puts delay buffers in front of a tap that arrives early of the tree's 40 ps SRAM lead on the
registers' mean. Timed on run 29's global route it added two buffers in front of bank3_lo's tap
and one in front of bank3_hi's, and took the SRAM pins to 281.4 to 304.7 ps, 70 ps of skew with
the registers.

The trim first ran in the repair at global route, with buffers made directly in the database.
On run 30 the repair then stopped with EST-0104 (inconsistent parasitics), also after its nets
had been routed incrementally. Made through ``insert_buffer`` the trim crashed the placer's
legality check at global route (SIGFPE), but in a session that follows the ECO's sequence
(placement estimates, then the trim inside the incremental global route, then the repair) on run
29's global route it trimmed three taps and the repair ran through. The trim therefore stands in
the ECO only, and has not yet run on a routed database.

Two probes from run 30's floorplan looked at the crowding of section 12 from the placement side.
In run 29 the cells fill 52.2% of the north strip from x = 130 to 160 um and 57.7% of the strip
over columns B and C, against 68.3% in region W, which routed nearly clean, so cell density is
not what crowds the strip. A global placement without the timing-driven mode, once plain and
once with a partial blockage of 50% maximum density over the strip above columns B and C, put
34.0% and 18.4% of that box under cells, so the placer honours such a blockage. Neither probe went
on to routing.

15 The scan budgets' crossings
==============================

CI on ``3998c9a`` failed ``signoff``'s early ``constrained`` check: the false paths of runs 28 to
30 left the crossings from ``scan_en`` and ``scan_mode`` without a bound (ring to core for 8,538
endpoints, core to ring for 227). The SDC now bounds those crossings at one core period with both
clocks' arrivals instead (``set_max_delay`` from each clock through the two ports), which the
early check passes on run 24's placement (``constrained`` 19 of 19, ``exceptions`` and ``sdc``
pass). Timed on run 29's repaired global route with that SDC, the worst setup stays at +10.2 ps
and no scan-enable path is the worst, while under the crossings' general bound alone, which
ignores clock latency, the ring budget reads -122.5 ps at ``u_core.u_merge.gen_half[1].last_half[3]``.

The same report shows that the scan enable's tree is not faster than the chain it replaced at
global route: 500 ps from the port to that pin, against 504 ps in run 27, because three of its
levels drive long wires of 90 to 118 ps each. At placement it was 64 ps faster. Its gain in runs
28 and 29 came from the budget's reference, not from its delay, and its levels were not routed
on the upper layers as its spans would need.

16 Detailed route of run 30
===========================

Run 30 went on with the flow's route stage in its build (12 threads), from the global route of
section 13 and that commit's SDC. The repair inside the stage gave exactly what the repair
outside the flow had given with 6 threads (1,105 and 1,006 cells, setup -8.6 ps, hold +3.5 ps),
so the repair repeats across thread counts. The router's first iterations are below against run
29's; it was stopped in its third iteration, at the end of the session's time for runs.

.. table:: Runs 29 and 30, detailed-route iterations

   ========= ================ ================
   Iteration Run 29           Run 30
   ========= ================ ================
   0         80,149 (13 min)  110,006 (17 min)
   1         43,681 (16 min)  63,560 (21 min)
   ========= ================ ================

Run 30's markers after iteration 1 are spread over more layers than run 29's: 10,473
end-of-line keep-outs and 4,823 shorts on M2, 8,252 keep-outs on M4, and 1,342 shorts on M6. No
marker report was written before it was stopped, so where they lie was not read.

17 Not done
===========

A balance of the tree's heads on run 27's global-route parasitics (the balance of
``cts_post.tcl`` with an incremental global route after each pass) was scripted outside the flow
and stopped on a script error before its first pass, so it decides nothing.

No candidate has been routed to zero violations. Run 29's detailed route was stopped at its
two-hour limit (section 12) and run 30's in its third iteration (section 16), so the ECO, the final report, the GDS and the sign-off run of the
new flow have not run, and the ECO's tap trim has not run on a routed database. The sign-off
``ir`` check has not run on the new grid: run on run 29's clock-tree database (``-D stage=4_cts``)
it stopped with "extraction found no routed net", so the figures in section 2 remain the flow's
own estimate. Run 28's clock tree was not judged, and its repair was stopped.

18 A pin-access reserve at global route and density caps (runs 31 to 33)
========================================================================

Run 29's detailed route (section 12) failed where its global route had seen room: the router's
markers lay on M2, M4 and M3, between pin-access stubs and the wires beside them. Two changes
were tried against that, each from an empty build of its own at 8 threads (run 32 at 4).

- Run 31 is the flow of ``0fed15b`` from an empty build: the global route alone keeps 0.45, 0.35
  and 0.30 of M2, M3 and M4 for pin access (``grt_pre.tcl``; it was 0.25 on each), and the
  placement, which reads the floorplan's setting, is unchanged. It is also the first run of the
  flow since the SDC change of ``756291d``.
- Run 32 adds partial placement blockages for the global placement only, 45% over the north strip
  from column C's west edge to 20 um into region E, and 55% over region E's west 20 um. Each cap
  scales the cell share there by the ratio of run 29's pin densities (28.4 and 26.3 pins per um2)
  to region W's 22.5.
- Run 33 routes run 29's clock-tree database (run 24's placement) again with run 31's reserve,
  so that the reserve is judged on a placement whose global route is known.

.. table:: Runs 29, 31, 32 and 33 at global route

   ================================ =========== =========== =========== ===========
   Figure                           Run 29      Run 31      Run 32      Run 33
   ================================ =========== =========== =========== ===========
   Placement                        run 24's    its own     its own,    run 24's
                                                            caps
   Reserve on M2, M3, M4            0.25 each   0.45, 0.35, as run 31   as run 31
                                                0.30
   Overflow after layer assignment  0           446         3,055       624
   of which M6                      0           223         1,699       443
   Wire length, um                  1,137,069   1,333,422   1,490,400   1,310,628
   Global route time                25 min 50 s 44 min      45 min      39 min
   ================================ =========== =========== =========== ===========

With the reserve, the horizontal layers no longer hold the traffic between regions W and E: the
overflow in runs 31 and 33 is horizontal and lies over columns B and C at every height and in
the north strip above them (run 31 by 20 um tile below), and the router's detours lengthen the
wire by 15 to 17%. Run 32's caps pushed cells west, and region W's east half and column B's
crossing overflowed. None of the three goes on to detailed routing, and the reserve is off again
in the flow (``e6d2cca``, switch ``CRF_GRT_RESERVE``; the caps are ``CRF_DENSITY_CAPS``).

::

   y \ x    80   100   120   140   160
    100     43    31    14    53     1
     80     23     7     0    28     0
     60     15     1     0    33     0
     40     25    24    13    56    10
     20      0    16    16    23     4

19 Where the lanes stand, and what crosses the columns
=====================================================

The cause was looked for in the netlist. The lanes' cones (every combinational cell in the fan-in
of the 256 lane result registers, back to registers: the crossbars, the bypass and the ALUs, about
16,300 cells and 1,780 um2) stand mostly outside region W, where the plan puts them:

.. table:: Cells of the lanes' cones by area of the core, after placement

   ============ ========== ====================== ==========
   Run          Region W   Columns and strips     Region E
                           over them
   ============ ========== ====================== ==========
   29 (24's)    2,939      5,048                  8,275
   31           3,699      3,720                  8,942
   32 (caps)    6,357      3,936                  5,977
   ============ ========== ====================== ==========

Regions W and E are equally wide, but the plan gives region W the crossbar, the lanes and the
issue logic on top of the same collector, write buffer and merge logic that region E holds, so
the placer balances the density by moving the lanes east. Their selects then cross the columns
to them, and the partial crossbar results cross back. In run 29's clock-tree database 1,816 signal
nets span the core's centre line. Traced back through buffers to the cell that drives them, 523
carry collector operands, 518 are driven by combinational cells (244 of them in region E, 160
over the columns), 271 are the pass-through bus, 233 lane results, 42 the scan enable and about
110 selects and controls from the issue logic. The plan counted about 800 operand and lane result
nets and the 272 pass-through nets. Run 32 shows that region W cannot take all the lanes.

The pin density by 20 um tile (all pins of standard cells over the tile's area) is highest in the
same places: 27.5 to 29.4 pins per um2 in the north strip at x = 80 to 100 and 160 to 200 um in
run 29, and 29.8 at the top of region E's west edge. Region W's interior reads 19 to 28.

20 Lane regions and a reserve in the north strip alone (runs 34 to 37)
=====================================================================

Runs 34 and 35 split the lanes as the density allows: the cones of lanes 0 to 3 are bound to a
band across region W and those of lanes 4 to 7 to a band across region E, each from the core's
top edge down, as tall as its cells need at 55% (``place_pre.tcl``, switch ``CRF_LANE_REGIONS``).
The bands hold only during the global placement. The placer treats a region as a fence, keeping
nearly all other cells out (a probe with region W whole kept 1,008 others in it and raised the
rest of the core's target density to 0.95), and it counts the pin-escape keep-outs as fixed area
inside each region (GPL-0301 at 192%), so the keep-outs are taken out for that step and put back
before legalization, which moved no cell more than 14.5 um (HPWL +3%). Run 34 keeps run 31's
reserve at global route, run 35 does not. Run 36 is the flow of ``e6d2cca`` at global route on run
31's clock-tree database (the placement does not depend on the reserve), and run 37 adds a reserve
of 0.5 on M2 and M4 in the north strip over columns B and C only (``CRF_GRT_STRIP_RESERVE``).

.. table:: Runs 34 to 37 at global route

   ================================ =========== =========== =========== ===========
   Figure                           Run 34      Run 35      Run 36      Run 37
   ================================ =========== =========== =========== ===========
   Placement                        lane        lane        run 31's    run 31's
                                    regions     regions
   Reserve                          core-wide   none        none        north strip
   Overflow after layer assignment  1,433       87          60          1,053
   of which M6                      -           53          20          750
   Wire length, um                  1,496,715   1,393,495   1,241,066   1,384,830
   Global route time                44 min      31 min      -           -
   ================================ =========== =========== =========== ===========

With the bands, 7,949 of the lanes' cells stand in region W, 7,785 in region E and 265 over the
columns, and the comb-driven nets across the centre line fell from 518 to 237; but the operands
of threads 4 to 7 now cross too (904 operand nets), and 1,859 nets span the centre line after
placement, as many as before. The bands' tiles read 28.6 to 29.1 pins per um2. Run 35's overflow fell more
slowly than run 29's or run 30's (8,560 against 2,939 and 2,892 after 5 iterations, 89 against 5
and 32 after 20), and with its global-route parasitics, before repair, setup reads -2,211.0 ps
(TNS -1,212 ns) and hold -484.1 ps, and the clock tree misses by far (insertion 896.8 ps, skew
647.5 ps, port registers 268.1 ps from the mean, collector to lane result 594.8 ps). The lane
regions are therefore off. Run 37's strip reserve moved the through traffic onto the M6 over the
columns, which overflowed (750). Run 36, the flow as it stands, ends with 60 overflow units (M2
16, M4 24, M6 20) and neither its timing nor its clock was read at global route.

No run of this section meets the conditions for detailed routing, so none was routed. Runs 31 to
37 ran side by side at 4 to 8 threads on this machine.

21 Not done
===========

Section 17 stands. In addition: the global route of runs 36 and 37 was not read for timing or
the clock; run 36 was not taken on to repair or detailed routing, since it ends with overflow.
The crossing of the columns stays the binding limit: about 1,800 nets span the centre line
against a horizontal supply there that holds them only with the platform's quarter reserve on
M2 to M4, and the detailed router then fails in the north strip (section 12). What would lower
that demand, a floorplan in which fewer signals cross between the SRAM columns, or what would add
supply across them, has not been tried.
