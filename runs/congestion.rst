..
   ============================================================================
   congestion.rst: trial global route of the first placement
   ============================================================================

================================================
Run record: trial global route of the placement
================================================

The first placement of the real design (RTL ``279bbdf``, flow variant ``base``, with the
floorplan and placement hooks as they stood shortly before their commit in ``11d6296``) was routed
globally outside the flow, to judge
routability before any detailed routing. The trial loaded ``3_place.odb`` with the platform's
layer adjustments and ran ``global_route -allow_congestion`` twice, with 2 and with 30 congestion
iterations, writing a congestion report each time. Timing was then read with global-route
parasitics at SS.

1 What the router reported
==========================

With 2 congestion iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              414316        233225           56.29%             6 /  0 / 7866
   M4              429646        267851           62.34%             7 /  0 / 7969
   M6              494950        256350           51.79%             5 /  0 / 10094
   Total          2853173       1407971           49.35%            21 /  9 / 26076
   [INFO GRT-0303] Global routing runtime = 00:01:41
   wns max -85.30

With 30 congestion iterations:

::

   M6              494950        285724           57.73%             2 /  0 / 631
   Total          2853173       1739827           60.98%             9 /  3 / 1024
   [INFO GRT-0303] Global routing runtime = 01:20:17
   wns max -3282.03

Nearly all overflow is on the horizontal layers. Thirty iterations cut it to 1,024 only by long
detours, which cost 3.3 ns of slack and 80 minutes, so that setting is no way forward.

2 Diagnosis
===========

The congestion map below marks the overflowing global-route cells in yellow to red over the
placement. The hot spot lies over the upper half of columns B and C, which stand back to back at
the centre, and over the north strip above them.

.. image:: crf_congestion.png

The SRAMs block M1 to M4, so a net between regions W and E crosses the 66.5 um of columns B and C
on M6, the only horizontal layer left above them. The plan counted about 800 such nets spread
over the column height, with 1,460 M6 tracks. A count over the placed database of every signal
net with pins on both sides of the central columns, binned by the mean height of its pins, gave
the following.

::

   y 50-60 um: 96 nets
   y 60-70 um: 111 nets
   y 70-80 um: 289 nets
   y 80-90 um: 215 nets
   y 90-100 um: 86 nets

Of 924 crossing nets, 504 sit within a 20 um band that has about 312 M6 tracks. The placer pulls
both ends of the crossing buses (high-half operands in OC and lane results in MG) towards the
instruction and crossbar logic near the north strip, instead of spreading them along the columns.
The cause is placement, not the RTL's net count.

3 Capacity over the columns
===========================

The platform's global-route script reserves a quarter of every layer's tracks, from M2 to M7. That
reserve serves pin access among standard cells, but over the columns M5 to M7 carry only long
straight wires, and M6 is the only horizontal layer that crosses columns B and C. The project's
own global-route script (``flow/fastroute.tcl``) keeps the 0.25 reserve on M2 to M4 and lowers it
to 0.15 on M5 and 0.05 on M6 and M7. The head placement (RTL ``fd635b3``) was routed globally with
both settings, 2 congestion iterations each.

.. table:: Global route of the head placement, 2 congestion iterations

   ============== ========= ========= ========= ========= ==========
   Adjustments    M2        M4        M6        Total     WNS ps
   ============== ========= ========= ========= ========= ==========
   0.25 on all    6,106     6,025     8,500     20,741    -
   own script     1,227     1,512     1,625     4,366     -66.0
   ============== ========= ========= ========= ========= ==========

The overflow left lies over the upper half of column C, along its pin edge facing region E, and in
the north strip above columns B and C.

4 Placement density
===================

Two placements were then made with the new script from the same floorplan (RTL ``fd635b3``): run 7
with the flow's target density (0.674, the lower bound of 0.58 plus the 0.20 add-on) and run 8
with an add-on of 0.05 (0.611), to spread the cells that gather in the north strip above the
central columns. The lower density made the overflow worse, so the add-on stays at 0.20.

.. table:: Global route after placement, own adjustments, 2 congestion iterations

   ======= ======== ======= ======= ======= ======= ========= ========
   Run     Density  M2      M4      M6      Total   WNS ps    TNS ps
   ======= ======== ======= ======= ======= ======= ========= ========
   7       0.674    1,000   1,585   1,041   3,629   -22.5     -398
   8       0.611    1,820   2,193   2,102   6,127   -         -
   ======= ======== ======= ======= ======= ======= ========= ========

Run 8's timing was not read.

5 Full congestion iterations
============================

Run 7's placement was also routed globally with the flow's 30 congestion iterations, outside the
flow and with ideal clocks:

::

   Total          3228321       1594537           49.39%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:18:43
   wns max -665.94

The overflow went to 0 in 19 minutes, but the detours around the hot spot cost 640 ps of slack
on nets that no repair had yet buffered. The flow repairs after global routing, and the routed
pass shows what is left.

6 Next
======

The hot spot over column C's pin edge and the north strip above the central columns remains. The
crossing buses are still to be spread over the column height, with the collector and merge
registers of threads 8 to 15 held in bands along region E that face the crossbar's bands in
region W, judged again at global route.
