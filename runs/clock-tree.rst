..
   ============================================================================
   clock-tree.rst: stock and designed clock trees after placement
   ============================================================================

===================================
Run record: the clock tree on crf
===================================

Run 9 starts from the placement of run 7 and run 10 from the head placement of run 5, both of RTL
``fd635b3`` and without the scan port buffers of ``d8b22d1``. Timing is repaired after the tree by
the POST hook, with the SDC read again and clocks propagated. Figures are at SS for setup and FF for hold, with placement parasitics.

1 Stock tree (run 9)
====================

The builder's own tree, with the SRAM clock pins left on it, put the SRAMs and the 22 clock gates
on a macro tree of their own and balanced the gated subtrees coarsely against the ungated
registers. Repair then met paths it could not mend.

::

   final |  2 | 331 |  48 | 37 | 5 | +0.1% | -104.693 | -905.1 | -80686.6 | 3081 | ...u_gate.u_icg/ENA
   [INFO RSZ-0046] Found 9689 endpoints with hold violations.
   final |  4 |  62 |   0 | +8.3% | -197.336 | -55631.469 | ...gen_store[1].entry[415]$_DFF_P_/SI
   [ERROR DPL-0036] Detailed placement failed.

Setup ended at -104.7 ps on the enables of the export clock gates, whose clock arrived early
against their enable registers. Hold ended at -197.3 ps on scan inputs between registers of
different gated subtrees, after the hold buffers had added 8.3% to the area, and detailed placement
could not place 654 of them. The run stopped in the clock-tree stage.

2 Designed tree (run 10)
========================

``flow/cts_pre.tcl`` frees the SRAM clock pins, sizes every clock gate to ICGx3, splits a gate into
one copy for each third of the core that holds at least 64 of its registers, and moves each gate
to the centre of its registers. A root buffer under ``clk`` at the north centre drives five branch
buffers: the gates of the collector and lane result registers (the one-cycle EX path), the other
gates, and the ungated registers of the west, centre and east thirds. The builder grows the trees
below each branch and gate. ``flow/cts_post.tcl`` then taps each SRAM from the register tree
through its own buffer, 40 ps ahead of the mean register arrival, because the SRAM inputs need
50 to 60 ps of hold at FF while its setup paths have over 500 ps to spare.

``scripts/check_clock.tcl`` on the result, at SS with placement parasitics:

::

   FAIL  insertion/clk: 478.9 ps at u_core.u_issue.scatter_select[18]$_DFFE_PP_/CLK, limit 350 ps
   FAIL  skew/clk: 108.2 ps over 8520 sinks, limit 80 ps
   PASS  insertion/ring_clk: 225.0 ps     PASS  skew/ring_clk: 24.2 ps
   FAIL  port/clk: 37.2 ps from the mean 440.9 ps, 299 of 2239 port registers over 30 ps
   FAIL  branch/execute: 26.0 ps over 1536 collector and 256 lane result registers, limit 20 ps

.. table:: Timing after the tree, placement parasitics, one corner a session

   ========= ============ =========== ========== =====================
   Corner    Setup WNS    Setup TNS   Hold WNS   Violating endpoints
   ========= ============ =========== ========== =====================
   SS        +1.9 ps      0           +8.2 ps    0
   FF        +176.4 ps    0           +2.6 ps    0
   ========= ============ =========== ========== =====================

Repair added 3,632 hold buffers, 32 setup buffers and 23 clones, and resized 261 cells. Setup was
-308 ps on 596 endpoints before repair. The tree has 683 buffers and 35 clock gates (12 of them
copies). The stage took 23 minutes with four threads.

The registers alone spread over 72 ps, and the two earliest SRAM taps take the skew to 108 ps. The
insertion delay comes from gated subtrees that are reached late: the branch over the gates takes
115 to 240 ps, and the builder pads every other branch to the slowest. A trial that held the SRAM
taps no earlier than the first register ran out of hold buffers (RSZ-0060 at 11,535), so the
SRAMs must stay early.

3 Scan order after the tree (run 11)
====================================

The first tree on the committed flow (``17bfca4``), from a new placement, stopped in hold repair:

::

        0 |  0 |     0 | 0 | +0.0% | -84.278 | -110424.023 | ...gen_store[0].entry[24]$_DFF_P_/SI
    final |  0 | 11526 | 0 | +4.1% | -47.072 |   -7554.383 | ...gen_store[0].entry[24]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Nearly every hold miss was on a scan input. Chains are stitched by placement before the tree
exists, so neighbours in a chain sit on different branches and gate copies, up to 80 ps apart.
``flow/scan_reorder.tcl`` now runs in the POST hook ahead of repair. It keeps each chain's flops,
length and last flop, and orders the others from the latest clock arrival to the earliest, leaf
net by leaf net. On run 10's repaired tree it moved 6,526 scan inputs in 14 s. With the scan-input
hold buffers that were left without a load removed, hold read -23.8 ps at worst and -212 ps in
total, where the tree without reordering had needed 3,632 hold buffers.

With the reorder in the flow (``a62616c``), the same placement passed the clock-tree stage (run
11):

::

   Scan chains by clock arrival
     chain 0  clk       1064 flops,   86 leaf nets, arrivals 481.2 down to 413.1 ps
     chain 8  ring_clk   225 flops,   24 leaf nets, arrivals 212.1 down to 203.3 ps
     6471 scan inputs moved, 0 arrivals read above a pin without one
   [INFO RSZ-0046] Found 2837 endpoints with hold violations.
       final |  0 |  7066 |  0 | +2.5% |  10.002 |   0.000 | ...gen_store[1].entry[6]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 7066 hold buffers.

Hold met its 10 ps repair margin everywhere. Setup ended at -26.9 ps, on scan-enable inputs of
ring registers, which the flow times in ``func`` with ``scan_en`` free and sign-off holds at 0.

4 Feeders and balancing (run 12)
================================

The tree of run 10 spent most of its insertion delay above the gates: the builder grew six levels
over the 25 gates spread across the die and padded every other branch to match, with 13 delay
buffers ahead of the centre branch. ``flow/cts_pre.tcl`` now gives each clock a root buffer under
its pin and one region buffer in the north strip for each third of the core. Each region buffer
drives one feeder for each gate, one tap for each SRAM and one branch buffer for the ungated
registers, and the builder grows trees only below those nets (``-clk_nets``). The POST hook then
pads early subtrees with delay buffers to the latest and aims the SRAM taps 40 ps ahead of it.
Run 12 is the clock-tree stage alone, on the head placement of run 10, before scan reordering.

.. table:: Clock tree at SS, placement parasitics

   ============================= ============ ============ ==========
   Figure                        Run 10       Run 12       Limit
   ============================= ============ ============ ==========
   Insertion delay, clk          478.9 ps     334.1 ps     350 ps
   Skew, clk, SRAMs included     108.2 ps     57.5 ps      80 ps
   Port registers from mean      37.2 ps      39.0 ps      30 ps
   Collector to lane result      26.0 ps      20.0 ps      20 ps
   Hold buffers                  3,632        10,387       -
   ============================= ============ ============ ==========

Timing closed after repair (SS setup +0.96 ps, FF hold +6.66 ps). One port register
(``exp_mask[15]``) sits 39 ps from the mean, and the EX branch meets its limit only by rounding.
The hold buffers tripled, perhaps because each head's delay chain is a path of its own, so that
launch and capture registers share less clock path and the 5% derates cost more hold margin. This
has not been checked.

5 Feeders with the scan reorder (run 13)
========================================

Run 13 is the clock-tree stage of the committed flow at ``caea3bb`` on run 11's placement, with
four threads. It is the tree of the routed pass (run 14).

::

     6597 scan inputs moved, 0 arrivals read above a pin without one
       final |  1 |   96 | 1 | 1 | 0 | +0.0% |  0.842 | 0.0 | 0.0 | 0 | u_core.u_execute.lane_r...
       final |  0 | 4005 | 0 | +1.4% | 10.000 | 0.000 | u_cfg.acknowledge_data[61]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4005 hold buffers.
   FAIL  insertion/clk: 363.9 ps at u_core.u_export_buffer.gen_store[0].entry[24]$_DFF_P_/CLK, limit 350 ps
   FAIL  skew/clk: 88.8 ps over 8520 sinks, limit 80 ps
   FAIL  port/clk: 40.9 ps from the mean 316.0 ps at u_core.u_export_buffer.exp_kind[0]$_DFF_P_/CLK,
         4 of 2239 port registers over 30 ps
   PASS  branch/execute: 19.4 ps over 1536 collector and 256 lane result registers, limit 20 ps

.. table:: Clock-tree stage on run 11's placement

   ============================= ============ ============
   Figure                        Run 11       Run 13
   ============================= ============ ============
   Setup WNS after repair        -26.9 ps     +0.8 ps
   Hold after repair, margin     met          met
   Hold buffers                  7,066        4,005
   ============================= ============ ============

With both the feeders and the reorder, the hold buffers fell to 4,005, and the repair's own log
ended with setup closed. Read again one corner a session, as sign-off reads it, the same database
gave -45.6 ps of setup at SS on 225 endpoints and -12.0 ps of hold at FF on 264. On this
placement the export buffer's subtrees come out late and early, so insertion delay, skew and the
port spread miss their limits by 14, 9 and 11 ps.

6 Gate groups by tile (run 15)
==============================

Three faults in run 13's tree were found. The centre copies of the export store gates were all
put at one point in the packed rows under columns B and C, and legalization moved them about 50 um
from their registers. Seven registers of such a copy lay far north of its other 76. The balance
target was fixed on the first pass, although each delay buffer loads the region net less than the
head it replaces, so heads without delay buffers came out 12 to 36 ps early.

``flow/cts_pre.tcl`` now sorts each gate's registers into 40 um tiles. A tile of at least 64
registers forms a group, a smaller one joins the nearest group within 25 um or gets a gate copy of
its own, and each copy stands on the register nearest its group's centre (113 groups, against 33).
The rows under columns B and C split at the middle. ``flow/cts_post.tcl`` takes the balance
target again on every pass, from the latest head without a delay buffer, and takes delay buffers
back from a head that has come out late. Setup is repaired with 10 ps in hand
(``SETUP_SLACK_MARGIN``), because legalizing the hold buffers took 3 ps back at SS.

Run 15 is the clock-tree stage on run 11's placement, 4 threads, timed one corner a session with
placement parasitics:

::

   PASS  insertion/clk: 324.1 ps at u_core.u_issue.operand_select[37]$_DFF_P_/CLK, limit 350 ps
   PASS  skew/clk: 55.5 ps over 8520 sinks, limit 80 ps
   PASS  port/clk: 17.2 ps from the mean 307.2 ps, 0 of 2241 port registers over 30 ps
   FAIL  branch/execute: 20.5 ps over 1536 collector and 256 lane result registers, limit 20 ps

.. table:: Clock-tree stage on run 11's placement, one corner a session

   ============================= ============ ============
   Figure                        Run 13       Run 15
   ============================= ============ ============
   Insertion delay, clk          363.9 ps     324.1 ps
   Skew, clk                     88.8 ps      55.5 ps
   Port registers from mean      40.9 ps      17.2 ps
   Collector to lane result      19.4 ps      20.5 ps
   Setup WNS at SS               -45.6 ps     +7.0 ps
   Hold WNS at FF                -12.0 ps     +9.7 ps
   Hold buffers                  4,005        4,366
   ============================= ============ ============

The EX branch misses by 0.5 ps, because delay buffers come in whole steps of about 23 ps and a
head can stay up to one step early. Run 15 was made with the setup margin set inside the POST
hook, where the committed flow sets it in ``flow/backend.mk``, which also applies it to the repair
after global routing. Run 15 was not routed.

7 Open
======

The routed pass (run 14) carries run 13's tree, which misses insertion delay, skew and the port
spread, and whose timing does not close one corner a session. Run 15's tree meets all but the EX
branch (0.5 ps over) and is the one that the flow now builds. Every figure here is at the
clock-tree stage with placement parasitics.
