..
   ============================================================================
   design_review.rst: review findings, fixes and the tests that cover them
   ============================================================================

===========================
Quinebaug-CRF design review
===========================

The architecture plan was reviewed before design work by passes that had only the requirements
and the plan, each working concrete cases through it. A second reading of the plan added six
cases, and the two changes to the architecture made while the RTL was written (fixed write cycles
and per-half hazard tracking) were worked through the same way. Each finding is listed below with
its failing case, its severity, the fix and the test or run that covers it. Bench runs are named
by their plusargs.

1 Ordinary operation
====================

.. table:: Ordinary operation

   ==== ======== ========================================== ================================== =========================
   ID   Severity Failing case                               Fix                                Covered by
   ==== ======== ========================================== ================================== =========================
   O1   serious  ``r6 = r4 + r5`` with mask 0x00FF from     Each macro is scheduled on its     bench ``test=conflicts``
                 warps 0 to 7 writes bank 2 every cycle and own. An inactive half is not
                 settles at a 2-cycle interval.             accessed and a full half is
                                                            written without an old read. The
                                                            fixed-bank partial stream is
                                                            specified at 2 cycles.
   O2   serious  ``r3 = r3 + x`` twice back to back: the    The in-flight table finds the      bench ``test=chains``
                 first write clears a single scoreboard     youngest writer of each half.
                 bit while the second is in flight.
   O3   serious  A dependent instruction issues only when   Forwarding from the merge input,   bench ``test=chains``
                 its source reaches the SRAM.               the merge register and the
                                                            last-written register.
   O4   serious  A load exports r1 with result r5 and the   Only ALU results are forwarded. A  bench ``test=exports``
                 next instruction gets r5 from the lane     register awaiting a result stalls
                 bypass.                                    its readers.
   O5   serious  Two export credits cannot cover a          Four-entry export buffer loaded in bench ``test=exports``;
                 five-cycle loop.                           OC, credit loop of four cycles.    timing model
   O6   minor    Full warps ``r8 = r0 + r4`` issue every 3  The full-warp rate is stated with  bench ``test=conflicts``
                 cycles.                                    its bank condition.
   O7   minor    A two-pass producer, a compaction change   Changes are applied after a drain. bench ``test=config``
                 and a single-pass consumer take slot data
                 from the wrong threads.
   O8   minor    An export's own writeback waits on the     A separate awaiting vector.        bench ``test=exports``
                 bit that the export set.
   O9   minor    An export of a just-computed register      Exports take thread-order data     bench ``test=exports``
                 takes slot-order data.                     only.
   ==== ======== ========================================== ================================== =========================

2 Limits, errors and mode changes
=================================

.. table:: Limits, errors and mode changes

   ==== ======== ========================================== ================================== =========================
   ID   Severity Failing case                               Fix                                Covered by
   ==== ======== ========================================== ================================== =========================
   L1   serious  A ring reset alone returns the ring's copy The configuration belongs to the   bench ``test=ring_reset``
                 to swizzle 0 and remaps live registers.    core and changes only on a ring
                                                            write with the change flag.
   L2   serious  A reset of one instance drops pass-through No reset on the pass-through and   bench ``test=core_reset``,
                 beats and ring words of the row.           ring forwarding registers.         ``test=ring_reset``
   L3   serious  After a core reset a late writeback        Awaiting vector, discard of        bench ``test=core_reset``
                 matches a new export.                      unmatched writebacks, and the
                                                            load-store rule in the integration
                                                            notes.
   L4   serious  A reset clamp on ``pass_out_valid`` tears  Synchronous assertion and release; bench reset runs; four-state
                 a beat and adds a port-to-port path.       valid and ready outputs cleared by simulation
                                                            register.
   L5   serious  A writeback to r5 followed by a reader of  The lane bypass serves only a      bench ``test=exports``
                 r5 gets an older lane result.              single-pass ALU producer.
   L6   minor    A valid flag behind a gate that is off     Gated groups with a reset include  reset runs; four-state
                 during reset survives it.                  it in the enable.                  simulation
   L7   minor    The stock platform bars SDF* and ICG*.     The flow overrides the list.       placed netlist check
   L8   minor    A core reset clears a snapshot inside the  Snapshot register without reset,   bench ``test=core_reset``
                 ring's capture window.                     loaded as acknowledge rises.
   L9   minor    ``pass_out_tag`` is unknown after reset.   Only control outputs are held      four-state simulation
                                                            known after reset.
   ==== ======== ========================================== ================================== =========================

The four-state simulation named for L4, L6 and L9 has not run yet, because Icarus Verilog does not
compile the RTL as written. Until it does, those rows rest on the reset runs of the bench alone.

3 Budgets
=========

.. table:: Budgets

   ==== ======== ========================================== ================================== =========================
   ID   Severity Failing case                               Fix                                Covered by
   ==== ======== ========================================== ================================== =========================
   B1   serious  With each bank a column, an outer bank's   The datapath is split by thread    global route of the first
                 nets cross the inner column on M6 alone.   halves, every macro facing its     placement
                                                            own logic.
   B2   serious  Port registers 30 ps apart give a 40 ps    0 ps minimum delays from the mean  hold at FF; row check
                 hold miss across the abutment at FF.       arrival on every port.
   B3   serious  Two-entry write buffers overfill the       No write buffer at all: writes     cell count at first
                 channels.                                  have fixed cycles.                 synthesis
   B4   serious  The EX budget leaves out skew and clock    EX budgeted at 950 ps, collector   placed timing at SS
                 derate.                                    and lane registers on one branch.
   B5   serious  IR drop at the typical corner reads 2.0%,  Power and drop at SS against 2%.   ``signoff`` ir at SS
                 about 2.5% at SS.
   B6   minor    48% holds only with 2 um halos.            Halo and margin in the outline's   floorplan check in CI
                                                            derivation.
   B7   minor    An asynchronous clamp adds an arc from     As L4.                             as L4
                 ``rst_n`` to the south outputs.
   B8   minor    L = 7 costs cells for the interval of 6.   L is 6 or 8.                       cell count at first
                                                                                               synthesis
   B9   minor    The typical-only SRAM view derated 10%     SRAM read budgeted at 300 ps, an   placed timing of the read
                 gives 240 ps, the kit's ratio 300 ps.      estimate.                          path
   ==== ======== ========================================== ================================== =========================

4 Second reading of the plan
============================

.. table:: Second reading

   ==== ======== ========================================== ================================== =========================
   ID   Severity Failing case                               Fix                                Covered by
   ==== ======== ========================================== ================================== =========================
   R1   serious  Rows for bank 0 arrive in three            Fixed write cycles: every write    bench ``test=conflicts``
                 successive cycles while bank 0 is read     happens in the cycle fixed at
                 every cycle, so a one-entry buffer is      issue, and a read that would meet
                 overwritten.                               it waits.
   R2   serious  Forwarding by whole register supplies a    In-flight writes and forwarding    bench ``test=chains``
                 half that the producer never wrote.        sources are tracked per half.
   R3   serious  A full-mask write to r5 while r5 awaits an Every instruction that reads or    bench ``test=exports``
                 export's result is overwritten by the late writes an awaited register is
                 result.                                    held.
   R4   minor    A result returned in two masked            Each export of kind 1 to 3 returns integration notes
                 writebacks loses its second part.          exactly one writeback with its
                                                            full mask.
   R5   serious  A core reset inside the configuration      After a core reset a request       bench ``test=core_reset``
                 handshake applies the old change again.    already high is acknowledged
                                                            without applying its change.
   R6   serious  A consumer two cycles behind its producer  The merge register's input is a    bench ``test=chains``;
                 has no forwarding source.                  forwarding source into the         workload
                                                            collector.
   ==== ======== ========================================== ================================== =========================

5 Changes to the architecture
=============================

Writes with fixed cycles and per-half tracking replaced the plan's write buffers and per-register
counts. The cases below were worked through the changed design.

.. table:: Changes

   ==== ======== ========================================== ================================== =========================
   ID   Severity Failing case                               Fix                                Covered by
   ==== ======== ========================================== ================================== =========================
   C1   serious  A consumer four cycles behind its producer The last-written register holds    bench ``test=chains``
                 reads the half-bank in the cycle that it   the row for one cycle more and
                 is written.                                serves that read.
   C2   serious  A two-pass operation is followed one cycle Every operation issues no earlier  bench ``test=random``
                 later by a writeback, and both write in    than P cycles after the one before
                 the same cycle.                            it.
   C3   serious  An instruction holds a pre-read operand in No writeback issues while          bench ``test=conflicts``
                 the collector, and a writeback issues and  pre-read operands are held.
                 overwrites the old-value register.
   ==== ======== ========================================== ================================== =========================

6 Implementation
================

The flow, the records and the pictures of runs 19 and 20 were read for the findings below. Each
is judged by the global routes of the candidates in runs 22 to 29 and by run 29's detailed route
(runs record of the floorplan candidates). A finding that the figures showed to be wrong says so.

.. table:: Implementation

   ==== ======== ========================================== ================================== =========================
   ID   Severity Failing case                               Fix                                Covered by
   ==== ======== ========================================== ================================== =========================
   F1   serious  M5 strap pairs every 2.16 um, each with M2 M5 pairs at 5.4 um, and one M6     grid trial on run 19's
                 to M5 stacks at every rail, take 13.2% of  pair across each SRAM between its  placement; run 24's
                 M5 over the cells and block M3 and M4      pin bands, so that its drop holds  routing budget; sign-off
                 beside them.                               (estimate 1.60% against 1.56%).    ir not yet run
   F2   serious  Keep-outs beside the pin bands halved the  Blockages from 2.7 to 7.0 um       runs 20 and 24; layout
                 overflow in run 20, but nothing names      beyond each pin edge, sized from   check keepout/blockages
                 them.                                      the 256 pins of a band, in the     and keepout/pin_bands,
                                                            specification and the layout       which fail on run 19's
                                                            check.                             placement
   F3   minor    Region W holds the crossbar and lanes but  Wrong as stated: the global route  routing budget of runs 19
                 is no wider than region E.                 gives region E the larger demand   and 24
                                                            (63.3 against 55.0 um/um2) and
                                                            neither region overflows. The
                                                            widths stay, and the M6 crossing
                                                            (66% used) is checked instead.
   F4   minor    A density addon of 0.20 packs cells above  Addon 0.10, which holds the target run 24 placement
                 the region average.                        density at 0.686 with the keep-
                                                            outs (0.674 before them).
   F5   serious  The tree is balanced on placement          Traced to the unbuffered trunk,    runs 22 to 24, 27 and 29,
                 estimates and the global router detours    routed 410 um long for a half-     clock check on the global
                 its nets (insertion 635.3 ps, skew 329.2   perimeter of 131 um, and then to   routes
                 ps routed).                                the global router's detours.
                                                            Repeaters every 30 um at most, the
                                                            tree builder's rules taken off so
                                                            that the router does not rerun,
                                                            critical nets routed first with
                                                            resistance-aware layers, and an
                                                            ECO trim of the SRAM taps. Open:
                                                            run 29 at global route reads
                                                            insertion 351.5 ps, skew 108.7 ps
                                                            from one early SRAM tap, collector
                                                            to lane result 26.8 ps; port
                                                            registers pass (14.8 ps). No trunk
                                                            rule is applied.
   F6   serious  The detailed router stops after one        The router runs to zero violations run 29's detailed route
                 iteration and the ECO is off.              within its 64 iterations and the
                                                            ECO is on (route.mk). Open: run 29
                                                            met the conditions for detailed
                                                            routing, but its router was
                                                            stopped at the two-hour limit with
                                                            13,542 violations after iteration
                                                            6, most in the north strip over
                                                            column C and along region E's west
                                                            edge.
   F7   serious  The EX path goes from +7.0 ps placed to    Traced to the global router's      runs 24, 27 and 29 at
                 -352.2 ps routed.                          detours and the fanout repair's    global route
                                                            chains, not the structure: the
                                                            select of the worst path reached
                                                            the crossbar in region E through
                                                            region W, and a select net of 87
                                                            um half-perimeter was routed 742
                                                            um long (run 27). With critical
                                                            nets first and resistance-aware
                                                            layers, setup reads -96.8 ps
                                                            before repair and +9.8 ps after it
                                                            at global route (run 29). No RTL
                                                            change. The crossbar's select
                                                            distribution is where run 29's
                                                            detailed route crowds.
   F8   minor    One router iteration left 252,550          Traced: at equal utilization, bins run 19's router report;
                 violations on the repaired netlist against where a fifth of the cells were    repairs of runs 24 and 27
                 94,768 on the unrepaired one.              new repair cells held two to three
                                                            times the markers. Most repair
                                                            cells are hold buffers, whose need
                                                            follows the clock skew (F5). Run
                                                            27's repair added 3,109 cells
                                                            against 6,327.
   F9   minor    CI took 27 to 43 minutes against 20.       CI passed in 1,157 s at the        CI at each landing
                                                            landing of run 19, in 1,068 s and
                                                            1,248 s on clean clones of later
                                                            work with repairs running beside
                                                            it, and in 1,179 s on a clean
                                                            clone of 756291d. Placement
                                                            remains its longest step, and the
                                                            aim is met only just.
   ==== ======== ========================================== ================================== =========================

Runs 31 to 39 (runs record of the floorplan candidates, sections 18 to 24) take these findings
further; where they change a row above, the later figure stands:

- F1: ``signoff``'s ir check judged the grid on run 36's routed database: 1.38% (8.7 mV), pass.
- F3: the row's "wrong as stated" holds for the two regions' own demand, but not for the column
  crossing. About 1,800 nets span the core's centre line, of them 853 across the 70 um of columns
  B and C with only M6 there, and the rest through the north strip, where run 29's and run 36's
  detailed routes left most of their violations. The widths were not changed; the column
  positions were, in the paired plan (runs 38 and 39): columns A and B at the west edge, C and D at
  the east edge, one logic region between B and C. Run 39, with no rows in the channels beside A
  and D, has no global-route overflow, 18% less wire than run 36 and setup +4.0 ps before repair.
  It was a switch (``CRF_COLUMN_PLAN``) until run 40, and is the flow's plan since ``d1ba69b``.
- F5: routed, run 36 reads insertion 420.3 ps, skew 131.3 ps, port registers 56.7 ps and collector
  to lane result 64.6 ps; the paired plan at global route reads 322.4, 92.8 (one early SRAM tap),
  16.2 and 29.4 ps (run 39). Still open.
- F6: run 36 ran eight detailed-route iterations, a command-line setting, and left 4,906
  violations (run 29: 13,542 after seven); in the paired plan run 38 (channel rows kept) left
  2,966 after seven and run 39 (no channel rows) 560, still falling 41% an iteration. The ECO stopped with GRT-0703 on run 36 and is off. Still open.
- F7: run 36's worst routed path is collector to lane result across the columns (-209.7 ps); in
  the paired plan the collector and the lanes share one region. No RTL change.

Run 40 (section 26 of the same record) is the committed flow from a clean checkout, with the
paired plan as its default:

- F2: the keep-outs stand in the specification's floorplan section and the layout check holds
  them; in the paired plan the channels beside columns A and D also hold no rows, which the layout
  check holds too (``keepout/channel_rows``, seen to fail on a database with the rows).
- F3: the specification's floorplan section now states the paired plan, its region widths and
  the routing budget by region from run 40's global route (no overflow; M3 in region L 80%, M6
  over columns B and C 62 to 66%).
- F5: the SRAM tap trim now runs in the repair at global route and takes the skew there from
  92.8 to 65.5 ps; collector to lane result (29.3 ps) still misses, and the tree has not been
  read routed in run 40. Still open.
- F6: run 40's router, at the flow's 64-iteration setting, fell to 136 violations after 14
  iterations and was stopped as not converging; 91 of the markers after iteration 10 were at the
  M7 straps over the writeback pins, which the grid now keeps off them (not yet routed). The ECO
  is still off. Still open.
- F8: confirmed on the paired plan. A hold margin of 20 ps at global route added 6,306 buffers,
  and the router's first iteration left 126,674 violations against 59,182 with 33; the flow keeps
  the 10 ps margin there.

Run 41 (sections 27 and 28 of the same record) is the committed flow from a clean checkout with
the M7 straps kept off the writeback pins, routed and signed, and run 42 (section 29) its ECO:

- F5: routed and extracted, the clock meets insertion (344.3 ps), skew (71.2 ps) and the port
  registers (22.0 ps), and ``signoff``'s clocks check passes. Collector to lane result reads 33.6 ps
  against 20 ps: each leaf net is within 1.7 ps, but the operand gates' subtrees arrive apart. The
  ECO's branch trim took it to 27.4 ps in run 42, which did not finish. Still open for that item.
- F6: closed for the router. Run 41's detailed route reached zero violations after 22 iterations
  at the flow's setting, in 2 h 30 min with the repair; routing, DRC and LVS pass in ``signoff``.
  The south-edge markers are gone, and the cluster in region L (107 of 124 markers after
  iteration 10, among 549 crossbar ``OA22x2`` cells) cleared in the later iterations. The ECO is
  still off: GRT-0703 is traced to buffer removal inside the incremental route and avoided, but
  its detailed route stops with DRT-1231 on a pin that it did not change, and routes to zero violations
  once that pin's net is unrouted first (run 42). Still open for the ECO.
- F7: the worst routed path is now inside the issue logic (``write_enable[1]`` to
  ``read_row[46]``, -1.8 ps); the EX path meets timing. No RTL change.
- F8: with the 10 ps hold margin the first router iteration left 56,707 violations, and hold is
  met routed at every corner (+0.4 ps at FF). Closed.

Run 44 (section 31 of the same record) is ``make signoff`` from a clean checkout of ``47c7338``
with the ECO on, and run 43 (section 30) the ECO's probe routes tried on a copy of run 41's
database:

- F5: after the ECO the clock meets insertion (344.2 ps), skew (68.1 ps) and the port registers
  (22.3 ps). Collector to lane result reads 26.2 ps against 20 ps, after driver copies (27.4 ps
  on the ECO's extracted clock), a smaller driver or BUFx2 ahead (worse at global route, run 41)
  and threshold swaps of the leaf drivers (28.0 ps, run 43). Still open for that item, with the
  best figure 26.2 ps.
- F6: closed. The ECO is a scripted stage of the flow again: probe routes in sessions of their own
  find the unchanged net that stopped run 42's router with DRT-1231 and drop its wires, and the
  ECO's route reached zero violations after 10 iterations (39 min 40 s).
- F7: closed. After the ECO, setup is +14.9 ps at SS on every endpoint in ``signoff``'s slack
  check; no RTL change was needed.
- F9: CI passed in 1,135 s on a clean clone of ``47c7338``, beside run 44.

Run 48 (sections 32 and 33 of the same record) is ``make signoff`` from a clean checkout of
``18f40a6``, whose ECO swaps the EX branch's clock buffers to their threshold twins first, on the
extracted parasitics:

- F5: closed. 37 swaps took the collector to lane result skew from 33.6 to 14.5 ps on the
  extracted clock, and the clock check reads 14.4 ps after the ECO's route (limit 20 ps), with
  insertion 344.2 ps, skew 68.1 ps and port registers 21.6 ps. Run 43's swaps had been judged on
  nets that had lost their extracted wires after an ``insert_buffer`` in the same session
  (traced in section 32).

Section 34 of the same record traces the ECO router's DRT-1231 on run 44's and run 48's routed
databases (no new run):

- F6: the stop that the probe routes work around comes from the net's existing wire, split with a
  truncated end on the SE pin's M2 bar at a boundary of the router's first-iteration worker boxes,
  with all of the pin's access points on the other side. ``scripts/access_trace.py`` lists exactly
  that pin on both databases. The probes stay in the flow; no run has routed the ECO with the
  trace in their place.

Run 49 (section 35 of the same record) is ``make signoff`` from a clean checkout of ``c16c8d9``
(``v1.1``): SIGNOFF PASS, every own check passing, with run 48's outputs and figures. It settles
what F1 to F9 left to a single clean run.

Run 51 (section 37 of the same record) is the layout of the RTL that mends the aged-writeback
priority and ``inst_ready`` after a one-sample core reset (``cb1a2bd``), built from an empty build
at the pinned 8 threads. ``make signoff SIGNOFF_ARGS="-j 6 --record"`` on a clean checkout of
``48cbf86`` gave SIGNOFF PASS with every own check passing, and the release run on its database
passed too (release 1.2):

- F5: the collector to lane result skew is 46.6 ps routed before the ECO, 16.1 ps after its 86
  threshold swaps on the extracted clock, and 17.8 ps in the clock check after the ECO's route
  (limit 20 ps).
- F6: the ECO router's first probe stopped with DRT-1231 at
  ``u_core.u_merge.gen_half[0].last_half[2]$_DFF_P_/D``, a pin that ``scripts/access_trace.py``
  does not list; the second probe and the ECO's route ran through to zero violations. That stop
  is not traced.
- The final report now judges every net of the extracted routed database against its max slew,
  capacitance and fanout limits and swaps the driver of each pin over its slew limit to its faster
  threshold twin; in run 51 one driver, after which no pin is over (worst slew 318.0 ps at SS).
- The final netlist passes every bench test from random and all-ones initial states, with the
  power-on order of the interface specification (section 9).
