..
   ============================================================================
   interface.rst: ports, registers and outcomes at the boundary
   ============================================================================

=====================================
Quinebaug-CRF interface specification
=====================================

Quinebaug-CRF (level and top module ``crf``) receives decoded warp instructions on its north
edge, executes them on a register file of 8 warps by 32 registers of 16 threads, and exchanges
operands and results with the shared load-store and ray-intersection unit on its south edge. A
272-bit bus of the shared-memory return path and a register ring pass through it from west to
east. This document gives everything that can be seen at the ports, in enough detail to verify the
block from them. Sizes are given for L = 8 lanes (``crf_pkg::LANES``).

1 Conventions
=============

Every handshake is valid/ready. A transfer takes place at a rising edge of its clock at which
valid and ready are both high. A valid output stays high, with its payload unchanged, until it is
taken. Ready outputs and valid outputs come from registers. Thread ``t`` of a 512-bit row is
``data[32t+31:32t]`` and thread ``t`` is active when ``mask[t]`` is set. A warp register is named
by its warp ``w`` (0 to 7) and register ``r`` (0 to 31).

All clk-domain times below are counted in rising edges of ``clk``, all ring times in rising edges
of ``ring_clk``. Cycle ``c`` ends at rising edge ``c``, and a transfer accepted in cycle ``c`` is
taken at that edge.

2 Ports
=======

The ports are listed below by edge. No combinational path joins two ports.

.. table:: Ports

   ============ ======================= ===== ===== ========= ==========================================
   Edge         Port                    Dir   Width Clock     Function
   ============ ======================= ===== ===== ========= ==========================================
   North        ``clk``                 in    1               core clock, 800 MHz
   North        ``ring_clk``            in    1               ring clock, 100 MHz, asynchronous to clk
   North        ``rst_n``               in    1     async     core reset, active low
   North        ``ring_rst_n``          in    1     async     ring reset, active low
   North        ``inst_valid``          in    1     clk       instruction offered
   North        ``inst_ready``          out   1     clk       instruction buffer can accept
   North        ``inst_opcode``         in    5     clk       operation, table 3
   North        ``inst_warp``           in    3     clk       warp
   North        ``inst_dst``            in    5     clk       destination register
   North        ``inst_src1``           in    5     clk       first source register
   North        ``inst_src2``           in    5     clk       second source register
   North        ``inst_mask``           in    16    clk       active threads
   North        ``scan_en``             in    1               scan shift enable
   North        ``scan_mode``           in    1               test mode, low in functional use
   North        ``scan_in``             in    9               chain inputs, chains 0 to 7 on clk, 8 on
                                                              ring_clk
   North        ``scan_out``            out   9               chain outputs
   South        ``exp_valid``           out   1     clk       export offered
   South        ``exp_ready``           in    1     clk       export taken
   South        ``exp_data``            out   512   clk       source row in thread order
   South        ``exp_mask``            out   16    clk       active threads of the export
   South        ``exp_warp``            out   3     clk       warp
   South        ``exp_reg``             out   5     clk       register that receives the result
   South        ``exp_kind``            out   2     clk       export kind, ``inst_opcode[1:0]``
   South        ``wb_valid``            in    1     clk       writeback offered
   South        ``wb_ready``            out   1     clk       writeback buffer can accept
   South        ``wb_data``             in    512   clk       result row in thread order
   South        ``wb_mask``             in    16    clk       threads written
   South        ``wb_warp``             in    3     clk       warp
   South        ``wb_reg``              in    5     clk       register
   West         ``pass_in_valid``       in    1     clk       return path beat valid
   West         ``pass_in_tag``         in    15    clk       return path tag
   West         ``pass_in_data``        in    256   clk       return path data
   West         ``ring_in_valid``       in    1     ring_clk  ring word valid
   West         ``ring_in_write``       in    1     ring_clk  1 for a write, 0 for a read
   West         ``ring_in_hop``         in    8     ring_clk  nodes to pass before the target
   West         ``ring_in_addr``        in    4     ring_clk  register address, table 6
   West         ``ring_in_data``        in    32    ring_clk  write data, or read data on the way back
   East         ``pass_out_*``          out   272   clk       as ``pass_in_*``, two cycles later
   East         ``ring_out_*``          out   46    ring_clk  as ``ring_in_*``, one cycle later
   ============ ======================= ===== ===== ========= ==========================================

The east pins lie at the same offsets and on the same layers as their west counterparts, so that
instances abut in a row.

3 Instructions
==============

An instruction is accepted when ``inst_valid`` and ``inst_ready`` are high at an edge.
Instructions execute in the order in which they are accepted, and the result of every instruction
is as if it executed alone in that order. The operations are listed below.

.. table:: Operations

   ========= ============ ======================================================================
   Opcode    Name         Result for each active thread
   ========= ============ ======================================================================
   0x00      ``ADD``      src1 + src2, wrapping
   0x01      ``SUB``      src1 - src2, wrapping
   0x02      ``SLT``      1 if src1 < src2 as signed values, else 0
   0x03      ``SLTU``     1 if src1 < src2 as unsigned values, else 0
   0x04      ``MIN``      signed minimum
   0x05      ``MAX``      signed maximum
   0x06      ``MINU``     unsigned minimum
   0x07      ``MAXU``     unsigned maximum
   0x08      ``AND``      src1 and src2
   0x09      ``OR``       src1 or src2
   0x0A      ``XOR``      src1 xor src2
   0x0B      ``SLL``      src1 shifted left by src2[4:0]
   0x0C      ``SRL``      src1 shifted right by src2[4:0], zero fill
   0x0D      ``SRA``      src1 shifted right by src2[4:0], sign fill
   0x10-0x13 ``EXPORT``   no register result, see section 4
   others    ``NOP``      none
   ========= ============ ======================================================================

An operation from 0x00 to 0x0D writes its result to ``inst_dst`` in each active thread, and the
inactive threads of ``inst_dst`` keep their values. An operation from 0x00 to 0x0D with an empty
mask behaves as a NOP. An export with an empty mask is still sent, with ``exp_mask`` 0, and one of
kind 1 to 3 makes its register await a writeback, which carries ``wb_mask`` 0. Opcodes 0x0E, 0x0F
and 0x14 to 0x1F are NOPs.

4 Exports and writebacks
========================

An export sends ``inst_src1`` of its warp, in thread order, with ``exp_mask = inst_mask``,
``exp_warp = inst_warp``, ``exp_reg = inst_dst`` and ``exp_kind = inst_opcode[1:0]``. Exports
leave on the export port in the order of the instructions. The data of threads outside
``exp_mask`` is undefined.

Kind 0 (a store) returns no result. Kinds 1, 2 and 3 return exactly one writeback to
(``exp_warp``, ``exp_reg``), carrying the export's full mask, and from the export until that
writeback the register is said to await a result. Every instruction whose source, old value or
destination awaits a result is held until the writeback has been applied, so it sees the written
value. This covers a second export of kind 1 to 3 to the same destination.

A writeback is accepted when ``wb_valid`` and ``wb_ready`` are high. A writeback to a register
that awaits a result writes the threads selected by ``wb_mask`` and ends the wait. A writeback to
any other register is discarded, and the discarded-writeback counter counts it. The writeback
port accepts a transfer in every cycle in which its two-entry buffer has room. An entry is freed
two cycles after its writeback issues, so a sustained stream of matched writebacks is accepted
every second cycle.

A matched writeback issues into the pipeline like an instruction, in an issue cycle that the
instruction at the head of the instruction buffer leaves free. It waits while the lanes are busy,
while an internal write to its register is in flight, while one of its partial halves is written in
the next cycle, and while an instruction holds pre-read operands. Its age is counted from the cycle
after its acceptance, the first cycle in which it can issue, and it goes on counting while it waits
for any of these reasons or behind the other entry of the buffer. Once it has waited four cycles,
no instruction issues and no pre-read starts until it has issued. An instruction that already holds
pre-read operands still issues first, and the writeback waits for it. The writeback then issues
no more than seven cycles later, the time that the lanes, the writes in flight and such an
instruction take to clear, whatever the instruction stream. A writeback accepted in cycle ``c`` at
the head of the buffer therefore issues no later than cycle ``c + 12``, and no later than cycle
``c + 5`` if nothing holds it. Against instructions that could issue in every cycle, writebacks
accepted in cycles ``c`` and ``c + 1`` issue in cycles ``c + 5`` and ``c + 6``, and the buffer
takes two more in cycles ``c + 8`` and ``c + 9``. A writeback also issues ahead of an instruction
that could only make a pre-read in that cycle, and the pre-read is then not made.

A writeback that issues in cycle ``t`` reads the old value of its partial halves in cycle ``t + 1``
and writes its active halves in cycle ``t + 5``, as an operation of one pass does (section 5). Its
register stops awaiting a result in cycle ``t + 1``. An instruction that was held by it can issue
from cycle ``t + 1``, or from cycle ``t + 2`` if it reads the register as a source. With the
instruction buffer empty, a writeback accepted in cycle ``c`` issues in cycle ``c + 1`` and is
written in cycle ``c + 6``, so a read of the same half-bank in cycle ``c + 6`` waits one cycle.

An unmatched writeback takes no issue cycle. It is discarded in the first cycle in which it is at
the head of the buffer while no other writeback is in flight and no configuration change is being
applied, and its entry is free in the next cycle. A stream of unmatched writebacks is therefore
accepted in every cycle.

5 Throughput
============

The issue rate of the block follows from its lane passes and from the ports of its single-port
SRAMs. It is stated here once. The terms used are these.

- A half is threads 0 to 7 (lo) or 8 to 15 (hi) of a row. It is active when its mask byte is
  non-zero, full when the byte is 0xFF and partial otherwise.
- Register ``r`` of warp ``w`` lies in row ``{w, r[4:2]}`` of bank ``g(w, r[1:0])`` (section 6),
  and each half of each bank is one SRAM, called a half-bank. Every half-bank makes one read or one
  write in a cycle.
- An operation reads src1 and src2 in each active half, the old destination in each partial half,
  and writes the destination in each active half. An export reads only src1. A half that is not
  active is neither read nor written.
- An operation with k active threads takes P = ceil(k/L) lane passes when compaction is enabled,
  and ceil(16/L) passes when it is disabled. An operation with an empty mask takes one cycle and
  no lane pass. Exports, NOPs and writebacks take one cycle.

Every instruction issues in the cycle after the previous one frees the lanes (P cycles after it
issued), when all of the following hold in its read cycle, which is the cycle after it issues:

- no half-bank is read for two different registers,
- no half-bank that it reads is written in that cycle, and
- none of its registers awaits a result.

A half-bank is written in exactly the cycle ``t + 4 + P`` for an operation issued in cycle ``t``,
and in cycle ``t + 5`` for a writeback issued in cycle ``t``.
An operand whose latest write is still in flight is forwarded from the pipeline and is not read
from its half-bank. When the first two conditions fail, the reads are spread over one extra cycle for each register
that clashes. So, with compaction enabled:

- A full warp issues every ceil(16/L) cycles (2 at L = 8), and a warp of at most L active threads
  issues every cycle, when the conditions above hold.
- A dependent instruction issues in the cycle after its producer when the producer took one pass
  and both have the same mask. Any other dependent instruction issues two or more cycles after a
  single-pass producer without waiting for the write, and P + 1 cycles after a producer of P
  passes.
- An export issues every cycle while ``exp_ready`` is high.
- A stream in which every instruction writes one bank with partial halves issues on average every
  second cycle, in bursts, because each half-bank then needs one read and one write for every
  instruction.
- A stream of full warps ``r8 = r0 + r4`` under swizzle 0, with both sources and the destination in
  one bank, issues on average every 3.5 cycles at L = 8, in gaps of 3 and 4 cycles, because a
  pre-read waits for the lanes and every second pre-read meets a write.

The instruction buffer holds three instructions, one in its input register and two decoded, and
``inst_ready`` comes from a register, so the sustained acceptance rate equals the issue rate.

6 Register file mapping
=======================

The bank swizzle selects the bank ``g`` of register ``r`` in warp ``w`` as listed below.

.. table:: Bank swizzle

   ========= ======================================
   Swizzle   Bank ``g(w, r[1:0])``
   ========= ======================================
   0         ``r[1:0]``
   1         ``(r[1:0] + w[1:0]) mod 4``
   2         ``r[1:0] xor w[1:0]``
   3         ``r[1:0] xor {w[0], w[1]}``
   ========= ======================================

Register contents, and the results of exports issued before the change, are undefined after a
change of swizzle, because a writeback is mapped to its bank when it is accepted. Register contents
are also undefined after a core reset.

7 Register ring
===============

The ring carries 46-bit words. Every word, valid or not, leaves on ``ring_out_*`` exactly one
``ring_clk`` cycle after it enters, with ``ring_out_hop = ring_in_hop - 1`` (modulo 256) and every
other field unchanged, except for a read addressed to this node. A valid word with
``ring_in_hop = 0`` is addressed to this node. A read replaces the data with the register's value.
A write to ``CONFIG`` stores the data, and a write to any other address is ignored. The node never
stalls the ring. The registers are listed below.

.. table:: Ring registers

   ======= ================= ====== =========================================================
   Address Name              Access Content
   ======= ================= ====== =========================================================
   0x0     ``CONFIG``        RW     bit 0 compaction enable (reset 1), bits 2:1 bank swizzle
                                    (reset 0), other bits read 0
   0x1     ``INSTRUCTIONS``  RO     instructions issued (operations, exports and NOPs)
   0x2     ``PASSES``        RO     lane passes of operations 0x00 to 0x0D
   0x3     ``THREADS``       RO     sum of the active threads of every instruction issued
   0x4     ``STALLS``        RO     cycles in which the instruction at the head of the
                                    instruction buffer was ready except that a half-bank
                                    that it reads is also read for another of its registers,
                                    or is written, in its read cycle (section 5)
   0x5     ``DISCARDS``      RO     writebacks discarded
   0x6-0xF                   RO     read 0
   ======= ================= ====== =========================================================

The counters are 32 bits wide, wrap, count in the core domain and are cleared by a core reset.
The configuration belongs to the core. A write to ``CONFIG`` is sent to the core by a handshake
that runs without pause, and the core applies it after it has drained (section 8). A read of
``CONFIG`` returns the configuration that the core last reported, and a read of a counter returns
the value that the core last reported. A report follows every handshake round of 6 ``ring_clk``
cycles, so a read lags the core by at most 10 ``ring_clk`` cycles. No report is made while a change
drains, and reads then return the values from before the drain.

The ring node sends a write with its next request. That is at most 6 ``ring_clk`` cycles after the
write arrives or, if a change is draining then, at most 6 ``ring_clk`` cycles after that change has
been applied. Of two writes made before the node sends the first, only the later is applied. With
the core idle, a read made 10 ``ring_clk`` cycles after a write returns the new configuration. The
core does not need ``ring_clk``, and runs on the configuration in force while ``ring_clk`` is
stopped.

8 Outcomes where requests meet
==============================

The outcome of every case in which two requests meet on one address or resource is given below.

.. table:: Outcomes

   ================================================ ===============================================
   Case                                             Outcome
   ================================================ ===============================================
   Two sources of one instruction in one half-bank  Read in two cycles. The result is as for any
                                                    other instruction.
   Read of a half-bank in the cycle it is written   The read waits one cycle. A read of the row
                                                    being written takes the written data.
   Instruction reads or writes a register whose     Instruction order holds. The instruction sees
   write is still in flight                         every earlier write, per half.
   Writeback to a register that awaits a result,    The writeback waits until the internal write
   with an internal write to it in flight           has landed. The writeback's data is the final
                                                    value.
   Writeback to a register that awaits no result    Discarded and counted. No register changes.
   Instruction that reads or writes a register      Held until the writeback is applied. Later
   awaiting a result                                instructions wait behind it.
   Writeback and instruction ready in one cycle     The instruction issues first, unless the
                                                    writeback has waited four cycles from the cycle
                                                    after its acceptance. From then on no
                                                    instruction issues until the writeback has
                                                    (section 4). The order is free as seen from the
                                                    ports, because they never touch the same
                                                    register.
   Configuration change in mid-traffic              ``inst_ready`` falls within 7 ``ring_clk``
                                                    cycles of the write's arrival at the ring node,
                                                    or of the application of a change that is
                                                    draining, and stays low until the change is
                                                    applied. Every instruction accepted before that
                                                    executes under the old configuration, every
                                                    later one under the new. Exports and writebacks
                                                    go on meanwhile.
   Compaction changed in mid-traffic                Results are unchanged. Only the pass count and
                                                    the issue rate follow the new setting.
   Swizzle changed in mid-traffic                   Register contents become undefined. Ports and
                                                    order behave as for a compaction change.
   Ring read during a core reset                    Returns the last report from before the reset.
   ``CONFIG`` write that reaches the ring node      Lost, or applied once after the reset ends,
   before a core reset asserts, or while the core   depending on the phase of the handshake. A read
   is in reset                                      of ``CONFIG`` after the handshake has settled
                                                    shows which. A change is never applied twice.
   Core reset alone (``rst_n``)                     Clears the instruction and writeback buffers,
                                                    the pipeline, the awaiting state, the export
                                                    buffer, the configuration (compaction 1,
                                                    swizzle 0) and the counters. Register contents
                                                    become undefined. Pass-through beats and ring
                                                    words are forwarded throughout. Ring reads
                                                    return the report from before the reset until
                                                    the handshake has settled, at most 11
                                                    ``ring_clk`` cycles after the reset ends unless
                                                    a change then drains (section 7).
   Ring reset alone (``ring_rst_n``)                Clears the ring node's registers. The ring
                                                    node's readable copy reads ``CONFIG`` 1 and
                                                    every counter 0 until the next handshake, and
                                                    reads made 7 ``ring_clk`` cycles or more after
                                                    the reset ends return the core's report, unless
                                                    a change then drains (section 7). The core, its
                                                    configuration and its counters run on. Ring
                                                    words are forwarded throughout, and the node
                                                    does not act on them while in reset.
   ================================================ ===============================================

9 Resets
========

Each reset is asynchronous at its pin and is synchronized in its own domain, for assertion and
release. Inside, the logic of the domain is reset synchronously by the synchronizer's output
register. That register repeats every sample of the pin two rising edges later, so it is asserted
at the second rising edge after the first low sample and released at the second rising edge after
the first high sample. The domain is therefore held in reset for exactly as many cycles as the pin
was sampled low. ``inst_ready``, ``wb_ready`` and ``exp_valid`` are low in every cycle in which the
core logic is in reset, and ``inst_ready`` and ``wb_ready`` are high in the first cycle after the
core reset is released. Every instruction, export and writeback that is accepted before the
internal reset asserts and has not left the block by then is lost. The pass-through and ring
forwarding registers have no reset.

A pulse that is sampled low at only one or two rising edges resets the domain for one or two
cycles. One cycle clears every register that has a reset, so the outcome is that of a longer reset
(section 8). ``inst_ready`` and ``wb_ready`` are low only in those cycles, and a ring node in reset
for one ``ring_clk`` cycle does not act on the word that passes it in that cycle. A pulse that no
rising edge samples low has no effect.

At power-on the registers of both domains hold unknown values until each domain's reset takes
effect. Both resets are asserted together at power-on, with both clocks running, and ``rst_n`` is
released only after ``ring_rst_n`` has been sampled low at four rising edges of ``ring_clk``, by
which edge the ring node is in reset. ``ring_rst_n`` may be released before or after ``rst_n``.
If the core leaves its reset before the ring node is in reset, a request that the ring node
raises from its power-up state can reach the core, which then applies a configuration that was
never written.

In functional use ``scan_mode`` and ``scan_en`` are low. With ``scan_mode`` high the reset
synchronizers are bypassed and the pin drives the output register directly.

10 Pass-through
===============

A beat entering on ``pass_in_*`` leaves on ``pass_out_*`` exactly two ``clk`` cycles later, through
a register near the west edge and one near the east edge. ``pass_out_valid`` follows
``pass_in_valid`` in every cycle. Tag and data are loaded only when valid is set, so they hold
their last values between beats and are undefined before the first beat.
