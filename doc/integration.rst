..
   ============================================================================
   integration.rst: notes for chip integration of the crf macro
   ============================================================================

===============================
Quinebaug-CRF integration notes
===============================

The ``crf`` macro is one sub-partition of a shader core. Four instances abut in a row from west to
east, and 60 shader cores make 240 instances. This document gives what the shader core and the
chip must provide around each instance. Ports and behaviour are specified in the interface
specification.

1 Row abutment
==============

Each instance drives the next instance's west registers directly from its east output registers,
through abutted pins and no logic. The pass-through pins (``pass_*``) and ring pins (``ring_*``)
lie on M4 and M6 in the north strip, and every east pin sits at exactly the offset and layer of its
west counterpart, so that the pins of two abutted instances meet. The outline, pin offsets and
layers are fixed at RTL freeze.

The budget of a west-east link is 438 ps on each side of the abutment, counted from the mean clock
arrival at the port registers, with 0 ps minimum input and output delay. Each instance thus holds
its own half of the link at the fast corner, and the link meets hold when the ``clk`` arrival at
the two instances' port registers differs by less than the hold margin that the Liberty views
show. The ring uses 3.5 ns on each side on ``ring_clk``.

The first instance of a row takes its west inputs from the shader core's return path and ring
master, and the last instance's east outputs return to them. An unused ring word must enter with
``ring_in_valid`` low.

2 Clocks
========

``clk`` and ``ring_clk`` enter at the north centre. The chip must deliver ``clk`` to every
instance of a row with the same arrival at the pin, so that the east outputs of one instance meet
the west registers of the next within their budgets. The macro's insertion delay from the pin to
its registers is at most 350 ps at SS, and its port registers lie within 30 ps of the mean
arrival. The Liberty views give the arrival as port timing.

Each clock-to-output arc of a Liberty view carries one value, the latest launch, because
``write_timing_model`` writes no separate earliest one. The earliest arrival at an output lies up
to 25 ps below it in the checks so far (runs record of the first full pass), so hold at the
receiving side must be judged with that margin or by flat timing of the row.

``ring_clk`` is asynchronous to ``clk`` and runs at 100 MHz. In scan shift both clocks run at
100 MHz with ``scan_en`` and ``scan_mode`` high.

3 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized inside. Each resets only its
own domain. A core reset of one instance leaves its pass-through and ring forwarding running, so
the rest of the row is undisturbed.

4 Load-store unit
=================

The load-store and ray-intersection unit on the south edge must follow these rules.

- Every export of kind 1, 2 or 3 is answered by exactly one writeback to its ``exp_warp`` and
  ``exp_reg``, carrying its full ``exp_mask``. Partial results must be gathered before the
  writeback, because the block keeps one awaiting bit per register and the first writeback ends
  the wait.
- An export of kind 0 is answered by no writeback.
- When the core of an instance is reset, the unit must drop every outstanding request of that
  instance and send no writeback for it. A writeback that arrives after the reset for an export
  from before it is discarded if its register awaits nothing, but it would be applied to a new
  export of the same register.

5 Power
=======

The macro's supply pins are its M7 straps, which the chip's M8 and M9 grid must strap over. Static
IR drop inside the macro is budgeted at 2% of 0.63 V per rail at SS, with each SRAM taken at
2 mW, and the chip's grid takes the remaining 1% of the 3% budget.
