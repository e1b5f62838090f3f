..
   ============================================================================
   first-pass.rst: the first full pass of crf, run 14
   ============================================================================

=====================================
Run record: first full pass (run 14)
=====================================

Run 14 is ``make signoff`` in a fresh clone, on the frozen RTL (``d8b22d1``). Synthesis,
floorplan and placement ran once with 4 threads (run 11's placement). The clock-tree stage is
run 13's, made by the committed hooks of ``caea3bb`` with 4 threads and copied into the clone, and
``make signoff`` continued from it with 12 threads.

1 Global route
==============

With the project's layer adjustments the flow's 30 congestion iterations removed every overflow,
in 31 minutes:

::

   M2              415219        263213           63.39%             0 /  0 /  0
   M4              431021        283679           65.82%             0 /  0 /  0
   M6              644046        379546           58.93%             0 /  0 /  0
   Total          3225754       1799825           55.80%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:31:26

Repair after global routing then crawled. ``repair_design`` with global-route parasitics had
looked at 38,000 of about 62,000 nets after 20 minutes, at about 100 nets a minute by then, with
568 buffers inserted:

::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       37000 |     +0.6% |      26 |     409 |           192 |     25317
       38000 |     +0.8% |      72 |     568 |           252 |     24317

The machine was not loaded (load average 4.5 on 15 cores), so the stage itself is slow on the
detoured nets. It sped up later and ended after about 50 minutes, with 1,157 buffers inserted in
553 nets and 183 cells resized for slew and capacitance:

::

   [INFO RSZ-0034] Found 553 slew violations.
   [INFO RSZ-0036] Found 7 capacitance violations.
   [INFO RSZ-0039] Resized 183 instances.
   [INFO RSZ-0038] Inserted 1157 buffers in 553 nets.

The incremental global route after it had run for over 20 minutes when the session ended, so
timing repair after global routing and detailed routing were not reached. Skipping the repair at global route (``SKIP_INCREMENTAL_REPAIR``) and repairing after
detailed routing instead, or fewer congestion iterations with a floorplan that needs fewer
detours, are the options for the next pass.

2 Checks on the clock-tree database
===================================

The project's own checks and the logic checks of ``signoff`` were run on run 13's database while
routing went on. Timing figures there rest on placement parasitics.

.. table:: Own checks on run 13's database

   ==================== ======== ==============================================================
   Check                Result   Figures
   ==================== ======== ==============================================================
   scan-sim             pass     9 of 9 chains, 8,737 flops, 256 bits compared on each, 0 errors
   layout-check         fail     92 of 93 pass; ``netlist/names``: 132 nets named like an
                                 instance. Utilization 57.73% of the free area, SLVT 11.98%
   clock-check          fail     insertion 363.9 ps, skew 88.8 ps, port registers 40.9 ps
   view-check           fail     inputs within 0.2 ps, outputs up to 25 ps off (below)
   row-check            pass     SS: setup 694.8 ps, hold 171.3 ps; FF: hold 78.6 ps at worst
   ==================== ======== ==============================================================

The scan simulation first failed in Verilator, because the clock-tree hooks had given 132 nets
the names of their buffers (``clk_branch_centre`` and its delay buffers, the feeders and the
taps). Verilog keeps nets and instances in one name space, and ``signoff`` stopped on the same
clash:

::

   ERROR equiv        0 of 1 items passed, 35 s
           error run: yosys exited with 1: .../final.v:212256: ERROR: Cannot add cell
           `\clk_branch_centre' because a signal with the same name was already created

The hooks now name such a net after its buffer with ``_net`` added and stop on a clash, and the
layout check fails on one. On a copy of the database with those nets renamed, ``signoff`` passed
``structure`` (6 of 6), ``equiv`` (6 of 6), ``rtl`` (6 of 6), ``gatesim`` (24 of 24) and, once the
shift-mode reset entry that matched nothing had been dropped from the configuration,
``crossings`` (5 of 5). ``size`` passed on the database itself (52,032 synthesized cells against
the ceiling of 104,000).

The view check compares each Liberty view with the macro timed from its database, at a 20 ps
input transition and the functional SDC's loads. Input setup and hold agree within 0.2 ps at every
corner. The clock-to-output arcs do not:

.. table:: Worst view minus macro, clock-to-output, ps

   ============ ======== ======== ========
   Group        SS       TT       FF
   ============ ======== ======== ========
   exp, latest  -18.1    -21.7    -24.1
   exp, earliest +22.3   +16.9    +13.8
   pass_out     +20.7    +14.5    +11.2
   ring_out     +15.6    +10.5    within
   scan_out     +24.9    +17.3    +13.3
   inst, wb     +21.6    +15.4    +12.0
   ============ ======== ======== ========

``write_timing_model`` writes one value for each arc, so the earliest arrival at a port lies
below the view's arc by the spread of its launching paths. A top timed with the views reads hold
up to 25 ps too well on those outputs.

3 Not run
=========

Detailed routing, fill, the GDS and the whole ``signoff run`` of the routed design had not
finished when this record was written. The routed database will keep the net-name clash of the
hooks of ``caea3bb``, so the checks that read its netlist stand in ``signoff/pending``.
