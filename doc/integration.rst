..
   ============================================================================
   integration.rst: notes for chip integration of the crf macro
   ============================================================================

===============================
Quinebaug-CRF integration notes
===============================

The ``crf`` macro is the compacting register file and INT32 execution sub-partition of a
ray-tracing shader core, hardened in ASAP7 for an 800 MHz core clock. Its outline is a rectangle
of 242.136 by 120.960 um, fixed at RTL freeze. A shader core holds four instances abutted in a row
from west to east, and the chip holds 60 shader cores, so 240 instances in all. The instruction
port, the clocks, the resets and scan lie on the north edge, the export and writeback ports of the
load-store and ray-intersection unit on the south edge, and the shared-memory return path and the
register ring enter on the west edge and leave on the east edge. The ports and their behaviour are
specified in the interface specification, and the budgets in the specification (section 9).

The figures below are those of release 1.2, signed off in run 51: ``make signoff`` of the
committed flow with the paired column plan, routed to zero violations, repaired by the scripted
ECO on the routed database, which also swaps the EX branch's clock buffers to their threshold
twins, and judged again for slew, capacitance and fanout on the extracted wires of the final
report (runs record of the floorplan candidates, section 37). ``signoff run`` and its release run
give SIGNOFF PASS on it, and every own check passes. The views in ``views/`` are run 51's, and
the pin tables of section 1 are read from its abstract. Where a figure was not measured, the text
says so.

1 Abutment
==========

The east output registers of each instance drive the west input registers of the next instance
directly, through abutted pins with no wire or logic between them. The west inputs of the first
instance of a row come from the shader core's return path and ring master, and the east outputs
of the last instance return to them. A ring slot that carries no word must enter with
``ring_in_valid`` low.

All pin offsets below are pin centres in um from the macro's south-west corner, read from the
LEF abstract by ``scripts/pin_tables.py``. The paired column plan puts both thread halves of the
export and writeback data under the one logic region between columns B and C.

1.1 West and east pins
----------------------

The 318 west pins lie in the north strip at the west edge, each 0.192 um long. From the top
down they follow a 0.048 um step, alternately on M4 and M6, each pin on the track of its layer
nearest to its step, so each layer carries a pin every 0.096 um. The groups are listed below in
that order, each with its first and last bit.

.. table:: West pins (x = 0)

   ================= ==== =================== ==================
   Group             Bits First bit, layer, y Last bit, layer, y
   ================= ==== =================== ==================
   ``ring_in_valid`` 1    M4, 118.860
   ``ring_in_write`` 1    M6, 118.864
   ``ring_in_hop``   8    [0] M4, 118.764     [7] M6, 118.480
   ``ring_in_addr``  4    [0] M4, 118.380     [3] M6, 118.288
   ``ring_in_data``  32   [0] M4, 118.188     [31] M6, 116.752
   ``pass_in_valid`` 1    M4, 116.652
   ``pass_in_tag``   15   [0] M6, 116.624     [14] M6, 115.984
   ``pass_in_data``  256  [0] M4, 115.884     [255] M6, 103.696
   ================= ==== =================== ==================

Each east pin (``ring_out_*`` and ``pass_out_*``) sits at x = 242.136 at the offset and on the
layer of its west pin, so that the pins of two neighbours meet. ``scripts/pin_tables.py`` checks
all 318 pairs and fails on a pair that differs.

1.2 North and south pins
------------------------

The north pins are on M5 at the north edge, centred on ``clk``, with the instruction port and
``rst_n`` west of it at a 0.192 um pitch and the ring clock, ring reset and scan east of it at a
0.384 um pitch (``scan_in[8:0]``, then ``scan_out[8:0]``). The south pins are on M5 for the
export port and on M7 for the writeback port. Their ranges are listed below.

.. table:: North and south pins

   ===== ============================================== ===== ==================
   Edge  Group                                          Layer x, um
   ===== ============================================== ===== ==================
   North ``inst_mask`` ([15] west, [0] east)            M5    113.004 to 115.884
   North ``inst_src2``, ``inst_src1``, ``inst_dst``,    M5    116.076 to 120.300
         ``inst_warp``, ``inst_opcode``
   North ``inst_ready``, ``inst_valid``, ``rst_n``      M5    120.492 to 120.876
   North ``clk``                                        M5    121.068
   North ``ring_clk``, ``ring_rst_n``, ``scan_en``,     M5    121.452 to 122.604
         ``scan_mode``
   North ``scan_in``, ``scan_out``                      M5    122.988 to 129.516
   South ``exp_mask`` and ``exp_data``, threads 0 to 7  M5    82.668 to 107.916
   South ``exp_valid``, ``exp_ready``, ``exp_warp``,    M5    119.916 to 122.028
         ``exp_reg``, ``exp_kind``
   South ``exp_mask`` and ``exp_data``, threads 8 to 15 M5    122.076 to 147.324
   South ``wb_mask`` and ``wb_data``, threads 0 to 7    M7    82.704 to 107.920
   South ``wb_valid``, ``wb_ready``, ``wb_warp``,       M7    120.080 to 121.808
         ``wb_reg``
   South ``wb_mask`` and ``wb_data``, threads 8 to 15   M7    122.064 to 147.344
   ===== ============================================== ===== ==================

Each thread of the export port takes 33 slots 0.096 um apart, its mask bit first and then its 32
data bits in ascending order. Thread ``t`` therefore starts at 82.668 + 3.168 ``t`` um for threads
0 to 7 and at 122.076 + 3.168 (``t`` - 8) um for threads 8 to 15. Each writeback pin lies on M7
within 0.036 um of the export pin of the same bit.

1.3 Supply pins and the chip's grid
-----------------------------------

The macro routes signals on M2 to M7 and its abstract obstructs M1 to M7 over the whole outline,
so M8 and M9 are left to the chip. The supply pins are the M7 straps of the macro's grid, which
run north to south. They are listed below.

.. table:: M7 supply pins

   === ====== ======== ======== ================= ==================
   Net Straps Width um Pitch um First strap, x um Last strap, x um
   === ====== ======== ======== ================= ==================
   VSS 22     0.544    10.880   2.808 to 3.352    231.288 to 231.832
   VDD 22     0.544    10.880   3.480 to 4.024    231.960 to 232.504
   === ====== ======== ======== ================= ==================

Every strap runs the full height of the macro, except five of each net over the writeback pin
field (VDD at x 90.520, 101.400, 123.160, 134.040 and 144.920 um, each VSS strap 0.672 um west of
its VDD strap), which start 2.232 um above the south edge, so that the writeback pins' wires can
leave on M7, as the abstract shows.

The chip's M8 straps must cross the macro and land on every M7 strap of both nets, fed from its M9
grid. The static IR drop budget of 3% per rail is shared between the levels. The macro keeps 2%
(12.6 mV at 0.63 V) at SS with each SRAM taken at 2 mW, and the chip's M8 and M9 grid keeps the
remaining 1% (6.3 mV). The macro's figure takes every M7 strap as an ideal supply over its whole
length, so the 6.3 mV holds from the chip's supply to any point of these pins. At the power of
section 5 (50.2 mW) an instance draws 80 mA at 0.63 V.

Sign-off's IR check measures 8.7 mV (1.38%) on the worse rail inside the macro, at the power of
section 5 and with ideal supplies on the 61 M7 pin shapes of each net.

2 Clocks
========

``clk`` (800 MHz) and ``ring_clk`` (100 MHz, asynchronous to ``clk``) enter at the north
centre. The Liberty views time every port from the clock pin, with the macro's own insertion
delay inside their arcs, so the chip balances its tree to the ``clk`` pins and adds no latency
for the macro. The chip must deliver ``clk`` to the four instances of a row with the same arrival
at their pins.

2.1 Arrival at the port registers
---------------------------------

The specification allows an insertion delay of at most 350 ps and a skew of 80 ps at SS, with
registers on port paths within 30 ps of the mean arrival. On ``clk``, run 51's clock check with
extracted parasitics reads 349.1 ps of insertion, 74.3 ps of skew with the SRAM clock pins, and
port registers up to 28.0 ps from the mean of 323.9 ps. ``ring_clk`` reads 269.2 ps, 5.2 ps and
2.7 ps.

The registers of the west-east links were timed on run 51's netlist and extracted parasitics
with the functional constraints, one corner in a session (``make link-arrivals``). Their clock
arrivals from the pin are listed below. The latest arrival includes the 5% late derate and the
earliest the 5% early derate.

.. table:: Clock arrival at the link registers, run 51 (ps)

   ================================== ======= ================ ================ ================
   Registers                          Count   Latest at SS     Latest at FF     Earliest at FF
   ================================== ======= ================ ================ ================
   Pass-through, west (capture)       272     304.2 to 324.4   178.0 to 194.7   155.5 to 169.1
   Pass-through, east (launch)        272     307.7 to 321.1   181.1 to 191.0   158.0 to 166.3
   Ring node, ``ring_clk``            222     264.0 to 269.2   155.9 to 159.7   136.0 to 139.5
   Every ``clk`` register and SRAM    8,520   274.8 to 349.1   158.7 to 213.4   140.2 to 183.8
   clock pin
   ================================== ======= ================ ================ ================

The mean latest arrival over every ``clk`` sink is 323.9 ps at SS and 194.8 ps at FF. On average
the east pass-through registers are clocked 1.4 ps (SS) and 1.9 ps (FF) before the west ones of
the same instance, so a link's capture register is clocked later than its launch register by that
much, and the row check below includes that difference.

2.2 Row check
-------------

Each corner has a late view for setup (``crf_SS.lib``) and an early view for hold
(``crf_SS_early.lib``), and a chip timer must read them the same way. In run 51 every arc of
both views lies within 0.3 ps of the macro's extracted timing at SS, TT and FF (view check, limit
10 ps). The row check joins two instances east to west, drives both clock pins from one port with
no wire between them, and times every link with 40 ps of setup and 10 ps of hold uncertainty and
5% derates. Its worst slack on each link is listed below.

.. table:: Two abutted instances timed with run 51's views (ps)

   ====================== ===== ============ =========== ============ ===========
   Link                   Bits  Setup, SS    Hold, SS    Setup, FF    Hold, FF
   ====================== ===== ============ =========== ============ ===========
   ``pass_*_data``        256   790.4        178.6       1,012.8      80.6
   ``pass_*_tag``         15    897.5        195.4       1,050.3      88.1
   ``pass_*_valid``       1     778.1        301.7       981.5        156.2
   ``ring_*_addr``        4     9,147.8      268.9       9,501.3      160.5
   ``ring_*_data``        32    9,518.1      241.5       9,690.4      143.6
   ``ring_*_hop``         8     9,140.8      251.1       9,494.8      146.2
   ``ring_*_valid``       1     9,298.3      253.0       9,581.7      151.1
   ``ring_*_write``       1     9,361.7      235.1       9,594.9      164.2
   ====================== ===== ============ =========== ============ ===========

Setup and hold are met on every link at both corners. The tightest figure is the hold slack of
the pass-through data at FF, 80.6 ps.

The row check was not run for four instances. A row of four has three links, each from the east
output registers of one instance to the west input registers of the next. Every port is registered,
so no path runs from one link through an instance to the next, and each link is timed alone. With
the same ``clk`` arrival at all four pins, each of the three links is the link that was checked and
has the slack above. A later arrival at the receiving (east) neighbour's pin comes off the hold
slack, and an earlier one off the setup slack. The west inputs of the first instance and the east
outputs of the last meet the shader core, which keeps the port budgets of the specification
(section 9).

3 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are asynchronous at the
pin and are synchronized inside each instance, for assertion and release, so they need no timing
relation to the clocks. Each instance has its own synchronizers, so instances that share a reset net
can leave reset one cycle apart. What a reset of one domain alone does at the ports is listed below
(interface specification, sections 8 and 9).

.. table:: Reset of one domain alone, as seen at the ports

   ========================== ==================================== ============================
   Port or state              Core reset (``rst_n``)               Ring reset (``ring_rst_n``)
   ========================== ==================================== ============================
   ``inst_ready``,            Low in every cycle of the reset,     Unaffected
   ``wb_ready``               high in the first cycle after it
   ``exp_valid``              Low in every cycle of the reset      Unaffected
   Transfers already          Instructions, exports and            Unaffected
   accepted                   writebacks accepted before the
                              reset asserts and still inside
                              are lost
   ``pass_out_*``             Forwarded throughout, two cycles     Unaffected
                              after ``pass_in_*``
   ``ring_out_*``             Forwarded throughout, one cycle      Forwarded throughout. A word
                              after ``ring_in_*``                  addressed to this node
                                                                   passes like any other, with
                                                                   its data unchanged.
   Ring reads of this node    Return the last report from before   The node's readable copy
                              the reset until the handshake has    reads ``CONFIG`` 1 and every
                              settled after it                     counter 0 until the next
                                                                   handshake
   Configuration and          Configuration to compaction 1 and    Unchanged
   counters                   swizzle 0, counters cleared
   Register contents          Undefined                            Unchanged
   ========================== ==================================== ============================

A reset of one instance never disturbs the rest of the row, because the pass-through and ring
forwarding registers have no reset.

At power-on both resets are asserted together with both clocks running, and ``rst_n`` is released
only after ``ring_rst_n`` has been sampled low at four rising edges of ``ring_clk`` (at 100 MHz,
50 ns after both resets assert is enough, allowing for a first sample that the synchronizer
resolves high), by which edge the ring node is in reset (interface specification, section 9).
``ring_rst_n`` may be released before or after ``rst_n``. The block has no guard against the
other order: a core that leaves its reset first can take a request that the ring node raises from
its power-up state, and apply a configuration that was never written.

The synchronizer's output register repeats each sample of the pin two rising edges later, so a
domain is in reset for exactly as many cycles of its own clock as its pin was sampled low. A
short pulse sampled low at one or two rising edges therefore resets the domain for one or two
cycles, and one cycle is a full reset with the outcome of a longer one. A pulse that no rising
edge samples low has no effect. With ``scan_mode`` high the synchronizers are bypassed and the
pins drive the reset registers directly.

The load-store and ray-intersection unit on the south edge must follow these rules:

- An export of kind 1, 2 or 3 is answered by exactly one writeback to its ``exp_warp`` and
  ``exp_reg`` with ``wb_mask`` equal to its full ``exp_mask``. Partial results are gathered in
  the unit first, because the first writeback ends the register's wait and a second one would be
  discarded.
- An export of kind 0 (a store) is answered by no writeback.
- While the core of an instance is in reset, the unit drops every outstanding request of that
  instance, including a writeback that it is offering, and sends no writeback for any of them.
  After the reset the block awaits no result, so a late writeback is discarded if its register
  awaits nothing, but it would be taken as the result of a new export to the same register.

4 Scan
======

Scan is full, with eight chains on ``clk`` and one on ``ring_clk``, each stitched by placement
within its clock domain. The chains of run 51 are listed below, as the scan shift simulation of
its routed netlist traced and measured them.

.. table:: Scan chains, run 51

   ========= ============ ========= ===============================================
   Chain     Clock        Flops     Output
   ========= ============ ========= ===============================================
   0 to 7    ``clk``      1,064     each the bit shifted in 1,064 cycles earlier
   8         ``ring_clk`` 225       the complement of the bit shifted in 225 cycles
                                    earlier
   ========= ============ ========= ===============================================

The scan flops have only an inverted output, so every flop inverts the shifted data and a chain of
odd length returns its input inverted. The lengths come from the flop count of the frozen RTL
(8,737 flops, the ``clk`` flops split evenly), but the order of the flops in each chain follows
placement and must be taken from the signed-off netlist.

In shift mode both clocks run at 100 MHz, and ``scan_en`` and ``scan_mode`` are held high. The
clock gates are open while ``scan_en`` is high, and the reset pins act directly (section 3). The
shift simulation held both resets high. The port budgets in shift mode are the functional shares
of the 10 ns period: 3.5 ns west and east, 4.5 ns north (``scan_in`` and ``scan_out`` included)
and 5.0 ns south, from the mean clock arrival, with 0 ns minimum delays. In functional use
``scan_en`` and ``scan_mode`` are low. In run 51, shift mode meets setup at every corner (654.9 ps
at SS) and hold at every corner (+8.8 ps at FF, the same figure as the functional mode).

5 Power
=======

Sign-off's power check reports 50.2 mW at SS in run 51, on the routed netlist with extracted
parasitics and the activity of the testbench's sustained workload over 6,924 ns (347.4 nJ). The
SRAMs' views are typical only, so their share is an estimate. The check also adds the 2 mW that
the IR budget takes for each SRAM to the power of its view. The parts are listed below.

.. table:: Power on the workload at SS, run 51

   ========================================== ========= ==========================================
   Part                                       mW        Source
   ========================================== ========= ==========================================
   Clock network                              3.2       standard cells, SS views
   Registers                                  4.1       standard cells, SS views
   Combinational cells                        8.2       standard cells, SS views
   SRAMs, eight                               18.8      their views, 2.34 mW each (estimate)
   SRAM allowance, 2 mW each                  16.0      added by the sign-off configuration
   Total                                      50.2      50.17 unrounded; the rounded parts add up
                                                        to 50.3
   ========================================== ========= ==========================================

The SRAMs' share is therefore 18.8 mW by their views, or 34.8 mW with the allowance that the
sign-off figure includes. Leakage is 2.2 mW of the total.

6 Building the views
====================

The views are built from a clean checkout with the installed tools (OpenROAD-flow-scripts with
its ASAP7 platform, Yosys, OpenROAD, OpenSTA, Python 3 and ``signoff``). ``make signoff`` runs the
flow to GDS, then ``signoff run`` and the project's own checks, which include ``make views``,
``make view-check`` and ``make row-check``. Without the sign-off run, ``make flow`` followed by
``make views`` builds the same views. Every view is written to ``build/views/base``, as listed
below.

.. table:: Hand-off views

   ================================= ================================== =========================
   View                              File                               Target
   ================================= ================================== =========================
   Liberty, late, SS, TT and FF      ``crf_SS.lib``, ``crf_TT.lib``,    ``make views``
                                     ``crf_FF.lib``
   Liberty, early, SS, TT and FF     ``crf_SS_early.lib`` and so on     ``make views``
   LEF abstract                      ``crf.lef``                        ``make views``
   Netlist, without physical cells   ``crf.v``                          ``make views``
   SDC, functional mode              ``crf.sdc``                        ``make views``
   GDS                               ``crf.gds``                        ``make flow``, copied by
                                                                        ``make views``
   SPEF, extracted                   ``crf.spef``                       ``make flow``, copied by
                                                                        ``make views``
   ================================= ================================== =========================

``make view-check`` compares each Liberty view with the macro's extracted timing, and
``make row-check`` times the two-instance row of section 2.2. ``make publish-views`` copies the LEF
abstract and the six Liberty views to ``views/``, and ``signoff`` confirms that a build gives the
committed ones again. The times of run 51, at the pinned 8 threads, are listed below, read from
its stage logs and file times. ``signoff run`` ran with ``-j 6``.

.. table:: Build times, run 51

   ======================================================= ==================
   Step                                                    Time
   ======================================================= ==================
   Synthesis                                               1 min 24 s
   Floorplan, placement and clock tree                     21 min 14 s
   Global route and its repair                             15 min 39 s
   Detailed route                                          3 h 15 min 52 s
   ECO on the routed database, with two probe routes and   1 h 54 min 32 s
   its own route
   Fill, final report and GDS                              8 min 30 s
   ``make views`` (SS, TT, FF and abstract, in sequence)   15 min 40 s
   ``signoff run``, with the own checks beside it          28 min 37 s
   ======================================================= ==================

These add up to 6 h 41 min for a ``make signoff`` from an empty build.
