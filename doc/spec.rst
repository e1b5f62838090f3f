..
   ============================================================================
   spec.rst: Quinebaug-CRF specification and implementation plan
   ============================================================================

============================
Quinebaug-CRF specification
============================

Quinebaug-CRF is the compacting register file and INT32 execution sub-partition of a ray-tracing
shader core. After ray traversal the 16 threads of a warp diverge, and the block packs the active
threads of each instruction into L dense lane slots, executes them and unpacks the results to
thread order on writeback. It is hardened as one flat ASAP7 macro (level and top module ``crf``)
at 800 MHz, with about 52,000 cells and eight fakeram7_64x256 SRAMs. A shader core holds four
instances, abutted in a row from west to east, and the chip holds 60 shader cores.

The ports, the operations and every outcome that can be seen at the boundary are specified in the
interface specification. This document gives the implementation that meets it: the pipeline,
the hazard rules, clocking and reset, test, floorplan and budgets.

1 Parameters
============

The main parameters are listed below. They are fixed in ``crf_pkg``.

.. table:: Parameters

   ==================== ======= ===============================================================
   Parameter            Value   Note
   ==================== ======= ===============================================================
   ``LANES`` (L)        8       6 to 8 accepted; 7 is not used, as it costs cells and has the
                                full-warp interval of 6
   Threads per warp     16      two halves of 8 threads
   Warps                8
   Registers per warp   32
   Banks                4       each two fakeram7_64x256 (64 rows of 256 bits)
   Export buffer        4       entries, covers the credit loop
   Writeback buffer     2       entries
   Instruction buffer   3       input register and two decoded entries
   ==================== ======= ===============================================================

2 Register file
===============

Each bank is two single-port macros, ``lo`` for threads 0 to 7 and ``hi`` for threads 8 to 15.
Thread ``t`` of a row sits at bits ``32(t mod 8)+31 : 32(t mod 8)`` of its macro. Register ``r``
of warp ``w`` is row ``{w, r[4:2]}`` of bank ``g(w, r[1:0])``, where the two-bit bank swizzle
selects the permutation ``g`` for each warp (interface specification, section 6). Swizzle 0 is the
plain interleave of the embedded SIMT design in *Implementation of GP-GPU with SIMT
Architecture in the Embedded Environment* (section 2.2), which
spreads the four registers of a group over the four banks.

The macros have no write mask, so a partial write reads the old row and merges. Each macro is
scheduled on its own and makes one read or one write in a cycle. A half with no active thread is
neither read nor written, and a fully active half is written without an old-value read.

3 Pipeline
==========

The core pipeline is listed below by stage, for an operation that issues in cycle ``t`` and takes
P lane passes. Exports, NOPs and writebacks count as P = 1 for the timing of the later stages.

.. table:: Pipeline

   ============ =========== ==================================================================
   Cycle        Stage       Work
   ============ =========== ==================================================================
   before t     IB          input register, then two decoded entries with registered ready;
                            decode (bank, row, halves, pass count) works from the input
                            register, so the port lands in plain flops
   t            IS          issue and half-bank arbiter: conflicts, hazards, awaiting
                            results, export credit, writeback slot; SRAM controls, source
                            selects and crossbar selects registered
   t+1          RD          SRAM read inputs from the IS registers
   t+2          OC          operand collector: rows from the SRAMs or the forwarding sources
                            into the src1, src2 and old-value registers of each half; export
                            row into the export buffer; writeback data merged into the old row
   t+3 to t+2+P EX          compaction crossbar (16:1 per slot and operand), lane bypass,
                            INT32 ALU, lane result register
   t+4 to t+3+P MG          decompaction to thread order and merge over the old row, or over
                            the earlier pass, into the merge register
   t+4+P        WR          the merge register writes the destination's half-banks
   ============ =========== ==================================================================

Every operation issues no earlier than ``P`` cycles after the one before it, so the collector and
the lanes are never shared, write cycles strictly increase and at most one row is written in a
cycle. No stage after IS stalls. The write of each operation therefore has a cycle fixed at issue,
and a read that would meet it in a half-bank waits instead. This replaces a write buffer drained
when its half-bank is free, because such a buffer can be overrun by a stream that reads its bank
every cycle (design review, the second review's first case).

EX alone holds the compaction crossbar, the ALU and the bypass from lane output to lane input, as
the architecture requires. Its selects are computed in IS and registered through RD and OC, so EX
starts from flops. The ALU has one adder that serves add, subtract, compare and minimum and
maximum, the logic operations and a barrel shifter, with a one-hot result select.

With compaction enabled, the ``i``-th active thread (counted from thread 0) goes to pass ``i / L``
and slot ``i mod L``. With compaction disabled, thread ``t`` goes to pass ``t / L`` and slot
``t mod L``, and slots of inactive threads compute values that are never written.

4 Hazards and forwarding
========================

A small in-flight table holds each operation that writes a row (ALU operations and writebacks)
from its issue to its write cycle ``c``: warp, register, halves written, mask, pass count and kind.
For each operand half, the youngest entry that writes that register half is its producer. Tracking
by half matters, because a write of one half must never supply the other (design review, the
second review's second case). The source of each operand half, for a consumer issuing in cycle
``t``, is chosen as listed below.

.. table:: Forwarding sources

   ============================= ==============================================================
   Producer's write cycle        Source of the consumer's operand half
   ============================= ==============================================================
   none, or c <= t               the half-bank, read in t+1
   c = t+1                       the last-written register, which holds the row written in t+1
                                 (no read, because the half-bank is busy with that write)
   c = t+2                       the merge register
   c = t+3                       the merge register's input, in the producer's last MG pass
   c = t+4                       the lane result register, in EX, only for a consumer and a
                                 single-pass producer of the ALU with the same mask, the
                                 producer issued in t-1; for an old value, the merge register's
                                 input into the MG stage's old-value register
   c > t+4, or otherwise         none: the consumer waits
   ============================= ==============================================================

The lane bypass serves only an ALU producer, never a writeback, whose results in slot order belong
to the consumer's threads because both have the same mask and the compaction setting cannot change
while either is in flight. Exports take thread-order data only, so an export never uses the lane
bypass. A writeback issues only when no write to its register is in flight.

A separate 256-bit vector marks the registers awaiting an export's result. It is set when an
export of kind 1 to 3 issues and cleared when the matching writeback issues. An instruction is
held while any register that it reads or writes awaits a result. A writeback to a register not
marked is discarded and counted.

When the only obstacle to issue is a half-bank clash, IS makes a pre-read: it reads the operand
halves that can be read in that cycle and holds them in the collector, and issues the instruction
once the rest can be read. Exports and writebacks never pre-read.

5 Exports, writebacks and pass-through
======================================

An export issues only with a credit, and the four-entry export buffer holds every export from
issue to its transfer. The export row is loaded in OC, straight from the src1 selection, so the
credit loop is four cycles and exports issue every cycle while ``exp_ready`` is high. Entry 0 of
the buffer drives ``exp_*`` directly.

A writeback is a pseudo-operation through the same pipeline. It takes an issue cycle that
instructions leave free. Once it has waited four cycles, it holds back every new issue and
pre-read until it has issued, after an instruction that already holds pre-read operands, so it
issues within seven more cycles (interface specification, section 4). Its old-value reads are
made in RD, and its data is merged into the old row in OC. Up to two writebacks are in flight, and
an entry leaves the two-entry writeback buffer when its data is taken.

The 272-bit pass-through bus enters west, is registered near the west edge, runs east in the
north strip on M4 and M6, is registered near the east edge and leaves east two cycles later. Its
registers have no reset, so a reset of one instance never drops a beat of the return path, and
its tag and data load only when valid is set.

6 Register ring and configuration
=================================

The ring node runs on ``ring_clk``. It forwards every ring word after one cycle through registers
that have no reset, and acts on words addressed to it unless it is in reset. The configuration
(compaction enable and swizzle) and the five counters belong to the core domain.

A four-phase request and acknowledge handshake runs without pause between the ring node and the
core. Each request carries a change flag and the configuration last written by the ring, and each
acknowledge returns the configuration in force and a snapshot of the counters, which the ring node
keeps as its readable copy. Request and acknowledge cross on two-flop synchronizers and qualify
their data buses, which have no reset. The acknowledge data register loads only as the acknowledge
rises, so a core reset cannot change a snapshot that the ring node is capturing.

After each capture, and after a ring reset, the ring node waits two ``ring_clk`` cycles before it
raises the next request, because the acknowledge samples then in its synchronizer predate the
core's answer. Without the wait, a core reset between an acknowledge and its capture would leave
the ring node one phase ahead of the core for good. The wait assumes that the core answers a
request edge within one ``ring_clk`` period, which holds with three ``clk`` cycles at 800 and
100 MHz.

A change is applied after a drain. The core stops accepting instructions, issues what it holds,
and applies the change in a cycle in which the instruction buffer and the pipeline are empty and
nothing issues. A ring reset alone clears the ring node, whose copy is reloaded by the next
acknowledge, and never changes the configuration.

After a core reset the core acknowledges a request that is already high without applying its
change, until it has seen the request low. Otherwise a change applied just before the reset, whose
acknowledge the ring node never saw, would be applied again after it (design review, the second
review's fifth case). A change carried by a request that is high when a core reset ends is therefore discarded. A
``CONFIG`` write that reaches the ring node before a core reset asserts, or while the core is in
reset, is lost or applied once after the reset ends, depending on the phase of the handshake. The
ring node keeps a write that it has not yet sent with a request, for up to one handshake round or
for as long as an earlier change drains, and sends it after the reset to a core that has seen the
request low, so the change is drained and applied once. A write whose request reached the core
before or during the reset is lost. An acknowledge that is not armed leaves the snapshot unchanged, so that the acknowledge data
never changes near a capture, and the ring's readable copy then shows the snapshot from before the
reset for one more round. A ring reset during a drain withdraws the request, and the drain ends
without applying the change.

7 Clocks, resets and test
=========================

The clocks are ``clk`` (800 MHz) and ``ring_clk`` (100 MHz), asynchronous to each other. The
crossings are the request and acknowledge synchronizers, their qualified data buses and the two
reset synchronizers. The modes are listed below.

.. table:: Modes

   ======== ========== =============== ============================================================
   Mode     clk        ring_clk        Case analysis
   ======== ========== =============== ============================================================
   func     1250 ps    10000 ps        none
   shift    10000 ps   10000 ps        ``scan_en`` = 1, ``scan_mode`` = 1
   ======== ========== =============== ============================================================

Each clock tree starts with a root buffer under its pin at the north centre, which drives one
region buffer in the north strip for each third of the core, through repeaters at most 30 um
apart. A region buffer drives one feeder for
each clock gate in its third, one tap for each SRAM and one branch buffer for the ungated
registers. Each clock gate has a copy for each group of its registers, a 40 um tile of at least
64 of them or a smaller tile nearby, standing at the group's centre, and the collector and lane result registers, which launch and
capture the one-cycle EX path, hang below gates of their own. The tree builder grows the trees
below the feeders and branches only, and early subtrees are then padded with delay buffers to the
latest. The SRAM taps aim 40 ps ahead of the register arrival, because the SRAM inputs need 50 to
60 ps of hold at FF while the SRAM paths have over 500 ps of setup to spare. A tap's long wire down
its column is the least certain of the tree's estimates, so the repair at global route trims each
tap towards that aim with delay buffers in front of it, and the ECO trims it again on the extracted
wires. The ECO then takes the collector and lane result leaves to the budget. It first swaps
their clock buffers to threshold twins, while every net still has its extracted parasitics:
each leaf driver, and each buffer whose whole subtree ends at such leaves, largest subtree first,
takes the faster twin when its subtree arrives late and the slower one when it arrives early. A
twin has the same footprint and pins, so the routed wires stay. A leaf that is still early by at
least half a buffer's delay then gets a copy of its driver in front of the driver, which loads
the parent net as the driver did. Routed, before the ECO, run 51 reads 46.6 ps between the
collector and lane result registers; 86 swaps in six rounds take it to 16.1 ps on the extracted
clock, no copy is made, and after the ECO's route the clock check reads 349.1 ps of insertion,
74.3 ps of skew, port registers within 28.0 ps of the mean at SS, and 17.8 ps between the
collector and lane result registers. The driver copies alone had reached 27.4 ps
(26.2 ps routed, run 44), and neither a smaller driver nor a BUFx2 ahead did better. The collector to lane result budget is met.

The tree is balanced on placement estimates with clock wires taken on M5, and it is judged again
on the global routes, where its nets share the tracks with the signals. The trunk's repeaters keep
a detour of any trunk wire short: unbuffered, the trunk was routed 410 um long for a
half-perimeter of 131 um, and region E's half of the tree arrived 140 ps late (runs 24 and 27).
Clock nets route on M4 to M7 with the default rule. The tree builder's double spacing on the root
nets of its subtrees is taken off ahead of the global route, and a double-spacing rule on the
trunk and feeders, with the trunk on M5 to M7, is not applied, because the global router drops
such rules one net at a time wherever congestion is left and reruns all its iterations each time
(runs 22, 23 and 27).

Each reset is synchronized in its own domain by two flops and an output register, for assertion
and release, and the output register resets the domain's logic synchronously. Valid and ready
output registers clear on the output register's input, one cycle ahead, so that no port accepts a
transfer while the logic behind it is in reset. A core reset alone clears the pipeline, the
hazard state and the buffers and returns the configuration to its reset values. A ring reset alone
clears the ring node's registers, and the core runs on. The load-store unit must drop the
outstanding requests of an instance whose core is reset (integration notes).

Scan is full, with eight chains on ``clk`` and one on ``ring_clk``, stitched by placement within
one clock domain. Once the clock tree is built, each chain keeps its flops and its last flop and
is reordered from the latest clock arrival to the earliest, so that shift paths need few hold
buffers. The flops are replaced by the kit's scan flops after floorplan, and each scan
port gets its own buffer at stitching, since the flow buffers ports while ``scan_in`` is still
unread and ``scan_out`` tied low. Clock gates are
the kit's ICG cells behind the wrapper ``crf_clock_gate``, with the test enable on ``scan_en``, and
the enable of every gated group with a reset includes that reset. SRAMs, clock gates and
synchronizers each sit behind a wrapper module.

``scan_en`` reaches about 8,800 pins across the core within the north budget. Once the clock tree
is built, its buffers are replaced by a tree of its own. The loads are split four ways at the
medians of x and y until a group holds at most 24, each buffer stands at the centre of what it
drives, and the top buffer stands beside the port's input buffer. The clock gates' test enables
get a second tree, because a gate's enable is checked at the gate's own clock pin, which the
clock reaches about 200 ps ahead of the registers.

8 Floorplan
===========

The outline is a rectangle about twice as wide as tall, sized for 48% starting utilization, where
utilization is the synthesized standard-cell area with taps over the core area less the SRAMs and
their halos. The SRAMs stand in four columns of two, paired at the core's west and east edges, so
that one logic region lies between columns B and C and every macro's pins face either that region
or a channel of its own. The regions are listed below from west to east; x is in um from the
die's west edge.

.. table:: Regions

   ================ =============== ========================================================
   Region           x, um           Placed there
   ================ =============== ========================================================
   Column A         1.080-34.330    bank 0 ``lo`` above bank 1 ``lo``, mirrored (MY), pins
                                    east into channel AB
   Channel AB       34.330-46.426   no rows: the pin escape of column A
   Column B         46.426-79.676   bank 2 ``lo`` above bank 3 ``lo``, mirrored (MY), pins
                                    east into region L
   Region L         79.676-162.460  collectors, merges and write paths of all threads,
                                    crossbar, lanes, issue (rows from 81.676 to 160.460)
   Column C         162.460-195.710 bank 0 ``hi`` above bank 1 ``hi``, unmirrored (R0),
                                    pins west into region L
   Channel CD       195.710-207.806 no rows: the pin escape of column D
   Column D         207.806-241.056 bank 2 ``hi`` above bank 3 ``hi``, unmirrored (R0),
                                    pins west into channel CD
   North strip      whole width     instruction buffer, pass-through registers at each end,
                                    ring node (y from 102.608 um)
   South strip      whole width     export and writeback buffers (y up to 3.904 um)
   ================ =============== ========================================================

The stacks stand from y = 5.904 to 100.608 um, each macro 33.25 by 46.8 um, the two of a column
1.104 um apart for an M6 supply pair between them. The nets of columns A and D cross columns B and
C on M6, the only horizontal layer over an SRAM (M1 to M4 are the macro's own), over 33.25 um of
SRAM each. The west and east pins use M4 and M6 in the north strip, each east pin at the offset
and layer of its west pin. The south pins use M5 and M7, with threads 0 to 7 of the export and
writeback data under the west half of region L (x from 81.676 to 121.068 um) and threads 8 to 15
under its east half (to 160.460 um). The north pins sit at the centre, with ``clk`` in the
middle. Signals route on M2 to M7, and M8 and M9 are left to the chip's power grid. The clock tree
starts at the north centre, and the SRAM clock pins are joined to the register tree after it is
built.

8.1 Region widths
-----------------

The plan above replaced one with columns B and C back to back at the core's centre, regions W and
E between A and B and between C and D, equally wide (53.5 um). That plan put the crossbar, the
lanes, the issue logic and the collector and merge of threads 0 to 7 in region W and only the
collector and merge of threads 8 to 15 in region E, so that every signal between them, about 1,800
nets, crossed 70 um of SRAM on M6 or ran through the north strip over the columns. Its global
route left 60 overflowing cells after 30 congestion iterations, and its detailed route left most
of its violations in the north strip over column C (records of the floorplan candidates, sections
19 to 22).

In the present plan the datapath of both thread halves shares region L, whose width is what the
outline leaves after the four columns and the two channels: 242.136 um of die, 4 by 33.25 um of
SRAM and 2 by 12.096 um of channel give 82.784 um between the macros, 78.784 um of rows inside
their halos. Only the nets of columns A and D cross a column, each over 33.25 um of SRAM. A channel
is 12.096 um from macro to macro: the 7.0 um that the pin escape of a band takes from its pin edge
(section 8.2), the 2.0 um halo of the next column, and 3.1 um more; narrower channels were not
tried. The channels hold no rows (``CRF_CHANNEL_ROWS = 0``): with rows, the placer filled them
with bank and merge logic, and the detailed route of that candidate left 2,966 violations after
seven iterations, against 560 without them (records of the floorplan candidates, sections 23 and
24). The global route of this plan has no overflow, and its wire is 18% shorter than the centre
plan's (run 39 against run 36). The routing budget by region is in section 8.4.

8.2 Pin escape
--------------

Each SRAM has 256 read-data pins over the lowest 12.3 um of its pin edge and 256 write-data pins
from 19.5 to 31.8 um, one on every M4 track. The nets leave on M4 and turn onto M3 (0.036 um pitch,
a quarter kept for pin access) and M5 (0.048 um pitch, 5% taken by the grid), which offer 40.6
turning tracks per um of width, so the 256 nets of a band need 6.3 um. A placement blockage
therefore keeps cells from 2.7 to 7.0 um beyond each pin edge over the lowest 32.2 um of the
macro. The first 2.0 um is the halo, and the rows' end caps stand in the next 0.7 um. The
blockages take 1,108 um2 of rows, which raises the standard cells' share of the free rows from
57.9% to 63.0%. The placement density's addon is therefore lowered to 0.10, which gives a target
density of 0.686 (0.674 in run 19).

8.3 Power grid
--------------

The power grid has M1 and M2 rails, M5 straps, M6 straps and M7 straps, which are the macro's
supply pins. Its pitches are listed below.

.. table:: Power grid

   ===== ====================================== ========= =========================================
   Layer Straps                                 Pitch um  Placed
   ===== ====================================== ========= =========================================
   M1/M2 rails of 0.018 um                      0.54      every row
   M5    pairs of 0.12 um, 0.072 um apart       5.4       whole core, across each SRAM's M4 pins
   M6    pairs of 0.288 um, 0.096 um apart      4.396     outside the SRAMs, and one pair across
                                                          each SRAM 16 um above its lower edge
   M7    pairs of 0.544 um, 0.128 um apart      10.88     whole die, from 2.16 um above the south
                                                          edge over the writeback pins
   ===== ====================================== ========= =========================================

The M5 pitch sets the number of V2 to V4 stacks from the rails, which block M3 and M4 beside them.
At 5.4 um the grid takes 5.2% of M5 over the cells, 0.6% of M3 and 0.4% of M4, and has 19,926 V3
cuts there, against 13.2%, 1.6%, 0.9% and 50,046 at the earlier 2.16 um pitch. The SRAMs limit
the pitch. An SRAM draws its 2 mW through the M5 straps that cross its pins, fed by M6 only beyond
its edges, so one M6 pair crosses each SRAM between its two pin bands and halves the longest M5
run. The flow's own drop estimate on run 19's placement gives 1.60% on VDD and 1.36% on VSS for
this grid, against 1.56% and 1.60% for the earlier one (sign-off reported 1.58% and 1.62% for
that). The worst point moved from an SRAM to the cells in the north strip above the columns.

The writeback pins stand on M7 at the south edge, some under the M7 straps' own tracks. Where
pdngen cut the straps only just beside them, the pins' wires could not leave on M7, and 91 of the
258 markers after the tenth detailed-route iteration of run 40 lay at the five strap pairs over
that field. A temporary obstruction over each group of those pins therefore ends the straps
there 2.16 um above the edge, and the layout check holds them to it (``routing/south_pin_clear``).
Sign-off's IR check reads 1.38% (8.7 mV) on this grid in runs 41 and 44, as on the grid before the
change in run 36.

8.4 Routing budget
------------------

Global routing reserves a quarter of the tracks on M2 to M4 for pin access among the standard
cells, but only 15% on M5 and 5% on M6 and M7. Those layers carry long straight wires over the
columns, and M6 is the only horizontal layer across columns B and C, so the platform's reserve of
a quarter there left the crossing overflowed (runs record of the trial global route).

The budget below is the report of ``make grt-reports`` on the global route of run 40 (the present
floorplan, before the repair at global route). Tracks are those that cross the region on the layer,
"grid %" is the share of their length that the grid, the SRAMs' obstructions and the pins take,
supply is the length left after the grid and the reserve, and demand is the global route's wire on
the layer in the region. Over the SRAM columns M2 to M4 are the macros' own, and the little
demand there is the pin access at their edges, so only M5 to M7 are listed for them.

.. table:: Routing budget, run 40

   ============== ===== ======= ========= ============ =========== =======
   Region         Layer Tracks  Grid %    Supply um    Demand um   Usage
   ============== ===== ======= ========= ============ =========== =======
   Column A       M5        692       9.2       50,603         616    1.2%
   Column A       M6      1,480       2.6       45,541          28    0.1%
   Column A       M7        520      11.6       41,338          95    0.2%
   Channel AB     M2      2,455       0.3       22,206       1,852    8.3%
   Channel AB     M3        336       0.6       23,725       9,147   38.6%
   Channel AB     M4      1,973       0.4       17,829       4,569   25.6%
   Channel AB     M5        252       6.8       18,902       5,373   28.4%
   Channel AB     M6      1,480      15.4       14,387       5,436   37.8%
   Channel AB     M7        189      12.8       14,822         814    5.5%
   Column B       M5        693       7.8       51,412      11,491   22.3%
   Column B       M6      1,480       2.6       45,529      29,877   65.6%
   Column B       M7        519      13.2       40,522       6,704   16.5%
   Region L       M2      2,455      27.6      110,356      69,739   63.2%
   Region L       M3      2,300       2.0      160,140     128,779   80.4%
   Region L       M4      1,973       1.9      120,123      71,744   59.7%
   Region L       M5      1,725       8.7      126,798      95,548   75.4%
   Region L       M6      1,480      17.2       96,382      41,096   42.6%
   Region L       M7      1,294      12.2      102,193      56,969   55.7%
   Column C       M5        693       8.0       51,326       9,910   19.3%
   Column C       M6      1,480       2.6       45,533      28,045   61.6%
   Column C       M7        519      11.7       41,248       6,553   15.9%
   Channel CD     M2      2,455       0.3       22,206       1,789    8.1%
   Channel CD     M3        336       0.3       23,795       9,375   39.4%
   Channel CD     M4      1,973       0.4       17,829       5,531   31.0%
   Channel CD     M5        252       9.8       18,296       5,030   27.5%
   Channel CD     M6      1,480      16.9       14,127       4,553   32.2%
   Channel CD     M7        189      11.2       15,094       1,987   13.2%
   Column D       M5        692       7.9       51,332         616    1.2%
   Column D       M6      1,480       2.5       45,600           1    0.0%
   Column D       M7        520      11.6       41,338           0    0.0%
   North strip    M2        499      26.7       65,787      45,168   68.7%
   North strip    M3      6,666       1.9       94,556      40,171   42.5%
   North strip    M4        402       1.9       70,949      50,547   71.2%
   North strip    M5      4,999       8.9       74,561      10,337   13.9%
   North strip    M6        301      21.1       54,119      38,848   71.8%
   North strip    M7      3,750      12.6       60,020       3,613    6.0%
   South strip    M2        126      21.8       17,730       8,450   47.7%
   South strip    M3      6,666       1.6       23,730       8,081   34.1%
   South strip    M4        100       2.0       17,645       9,691   54.9%
   South strip    M5      4,999       8.4       18,768       3,477   18.5%
   South strip    M6         75      17.0       14,198       6,751   47.5%
   South strip    M7      3,750      12.4       15,053       1,240    8.2%
   ============== ===== ======= ========= ============ =========== =======

The global route has no overflow. The busiest layer is M3 in region L (80%), and M6 over columns
B and C carries the nets of columns A and D at 62% to 66% of its supply. The channels use at most
39% of any layer, since they hold only the pin escape of columns A and D. The north strip's M4
and M6, which the west and east pins use, stand at 71% and 72%.

Where it meets overflow, the global router clears it by detours, and without regard to timing it
detoured the slowest nets too (run 27: 2,188 nets over twice their half-perimeter, setup -887 ps before
repair). It therefore routes the most critical tenth of the nets first and assigns layers by wire
resistance, so that long nets climb to M5 to M7 (run 29: setup -96.8 ps before repair, 1,137,069
um of wire against 1,209,298 um).

9 Budgets
=========

The EX stage has 1250 ps less 40 ps of setup uncertainty, the flop's clock-to-output and setup,
skew between the collector and lane result registers, and 5% derate, which leaves about 950 ps for
the crossbar, bypass, ALU and wire. The collector and lane result registers share one clock branch
to keep that skew under 20 ps. The SRAM's 218 ps typical clock-to-output is taken as about 300 ps
at SS, an estimate, since its timing view is typical only. Clock insertion delay is at most 350 ps
and skew at most 80 ps at SS, and registers on port paths lie within 30 ps of the mean arrival.

Port budgets outside the macro count from the mean clock arrival at the port registers: 438 ps
west and east, 563 ps north and 625 ps south on ``clk``, and 3.5 ns for the ring on ``ring_clk``.
Minimum input and output delays are 0 ps on every port, so each instance holds its own half of a
west-east link at FF.

``scan_en`` and ``scan_mode`` carry one budget on each clock. Where the ring budget reaches the
core's registers, or the core budget the ring's, the crossing is bounded at one core period with
both clocks' arrivals, because each register is timed by its own clock's budget from that
clock's mean arrival as well. Under the crossings' general bound, which ignores clock latency,
the ring budget would time the core's registers from the ring clock's mean arrival and leave the
scan enable's tree about 340 ps.

Static IR drop within the macro is at most 2% per rail at SS (12.6 mV), with each SRAM taken at
2 mW, and the chip's M8 and M9 grid takes the remaining 1% of the 3% budget. SLVT cells are at most
35% of cells.
