..
   ============================================================================
   clock-tree.rst: stock and designed clock trees after placement
   ============================================================================

===================================
Run record: the clock tree on crf
===================================

Both runs start from the placement of run 7 (RTL ``fd635b3``, flow at ``d8b22d1`` before its scan
port buffers), with timing repaired after the tree by the POST hook, the SDC read again with
propagated clocks. Figures are at SS for setup and FF for hold, with placement parasitics.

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

3 Open
======

Insertion delay, skew, port-register spread and the EX-branch skew miss their limits. Feeding each
gate from the trunk through a buffer of its own, instead of the builder's tree over the gates, is
the next change to try. Not checked here: any figure with routed parasitics.
