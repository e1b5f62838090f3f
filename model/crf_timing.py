# ============================================================================
# crf_timing.py: Quinebaug-CRF cycle-by-cycle issue timing model
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path
from typing import Callable, Optional, Sequence

from model.crf_model import (
    Counters, Instruction, LANES, Opcode, active_threads, bank_of,
    export_kind, half_active, half_partial, instruction_kind, pass_count, touched_registers,
)

# ----------------------------------------------------------------------------
# Pipeline constants
# ----------------------------------------------------------------------------

READ_OFFSET        = 1
WRITE_OFFSET       = 4
WB_PASSES          = 1
EXPORT_VISIBLE     = 3
WB_DATA_TAKEN      = 2
WB_PRIORITY_WAIT   = 4
WB_AGED_BOUND      = 7
EXPORT_ENTRIES     = 4
WRITEBACK_ENTRIES  = 2
RESET_DELAY        = 2


class DeadlockError(RuntimeError):
    pass


@dataclass(frozen=True)
class WritebackRequest:
    warp: int
    reg: int
    mask: int
    offered: int = 0


@dataclass
class Flight:
    warp: int
    reg: int
    halves: frozenset
    mask: int
    passes: int
    kind: str
    issue: int
    write: int


@dataclass
class PendingWriteback:
    index: int
    request: WritebackRequest
    available: int
    issued: Optional[int] = None
    discarded: bool = False


@dataclass
class TimingResult:
    issue: list[int]
    writeback_accept: list[int]
    writeback_issue: list[int]
    writeback_matched: list[bool]
    export_transfer: list[int]
    counters: Counters
    cycles: int

    def interval(self, first: int = 0, last: Optional[int] = None) -> Fraction:
        last = len(self.issue) - 1 if last is None else last
        if last <= first:
            raise ValueError("an interval needs two instructions")
        return Fraction(self.issue[last] - self.issue[first], last - first)


def always_ready(cycle: int) -> bool:
    return True


def ready_pattern(bits: str) -> Callable[[int], bool]:
    """exp_ready from a repeating string of 0 and 1, one character per cycle."""
    if not bits or set(bits) - {"0", "1"}:
        raise ValueError(f"bad exp_ready pattern {bits!r}")
    return lambda cycle: bits[cycle % len(bits)] == "1"

# ----------------------------------------------------------------------------
# Issue stage
# ----------------------------------------------------------------------------


@dataclass
class IssueModel:
    # Configuration
    lanes: int = LANES
    compaction: bool = True
    swizzle: int = 0
    export_entries: int = EXPORT_ENTRIES
    writeback_entries: int = WRITEBACK_ENTRIES
    exp_ready: Callable[[int], bool] = always_ready

    # Pipeline state
    flights: list[Flight] = field(default_factory=list)
    writes_at: dict[int, set] = field(default_factory=dict)
    awaiting: set = field(default_factory=set)
    preread: set = field(default_factory=set)
    lanes_free: int = 0
    exports_outstanding: int = 0
    export_queue: list = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)

    def run(self, instructions: Sequence[Instruction],
            writebacks: Sequence[WritebackRequest] = (),
            max_cycles: Optional[int] = None) -> TimingResult:
        limit = max_cycles or 200 + 40 * (len(instructions) + len(writebacks))

        issue = [-1] * len(instructions)
        export_transfer = []
        wb_accept = [-1] * len(writebacks)
        wb_issue = [-1] * len(writebacks)
        wb_matched = [False] * len(writebacks)
        wb_buffer: list[PendingWriteback] = []
        next_inst = 0
        next_wb = 0
        cycle = 0

        while (next_inst < len(instructions) or next_wb < len(writebacks)
               or wb_buffer or self.export_queue):
            if cycle >= limit:
                raise DeadlockError(f"no progress by cycle {cycle}: instruction {next_inst}, "
                                    f"writeback {next_wb} of {len(writebacks)}")

            # Writeback port, ready from the occupancy at the end of the last cycle
            if (next_wb < len(writebacks) and len(wb_buffer) < self.writeback_entries
                    and writebacks[next_wb].offered <= cycle):
                wb_buffer.append(PendingWriteback(next_wb, writebacks[next_wb], cycle + 1))
                wb_accept[next_wb] = cycle
                next_wb += 1

            # Writeback candidate, from the cycle after its acceptance. Its age counts from
            # there too, also while it waits behind the other entry.
            waiting = [entry for entry in wb_buffer if entry.issued is None]
            candidate = waiting[0] if waiting and waiting[0].available <= cycle else None

            # An unmatched writeback leaves without an issue cycle once none is in flight.
            alone = all(entry.issued is None for entry in wb_buffer)
            if candidate and alone and not self._awaited(candidate.request):
                self.counters.add("discards", 1)
                candidate.discarded = True
                candidate = None

            # Issue, a writeback first once it has waited four cycles. From then on no
            # instruction issues and no pre-read starts until it has issued, unless the head
            # already holds pre-read operands: that instruction goes first. The writeback then
            # issues within WB_AGED_BOUND cycles, whatever the stream.
            inst = instructions[next_inst] if next_inst < len(instructions) else None
            status, prereads = self._instruction_status(inst, cycle)
            if status in ("clash", "preread"):
                self.counters.add("stalls", 1)
            writeback_can = (candidate is not None
                             and self._writeback_can_issue(candidate.request, cycle))
            first = (candidate is not None and self._awaited(candidate.request)
                     and not self.preread
                     and cycle - candidate.available >= WB_PRIORITY_WAIT)

            if status == "issued" and not first:
                self._issue_instruction(inst, instruction_kind(inst), cycle)
                issue[next_inst] = cycle
                next_inst += 1
            elif writeback_can:
                wb_matched[candidate.index] = True
                self._issue_writeback(candidate.request, cycle)
                wb_issue[candidate.index] = cycle
                candidate.issued = cycle
            elif status == "preread" and not first:
                self.preread.update(prereads)

            # Export port
            if (self.export_queue and self.export_queue[0] <= cycle
                    and self.exp_ready(cycle)):
                self.export_queue.pop(0)
                self.exports_outstanding -= 1
                export_transfer.append(cycle)

            # End of cycle
            wb_buffer = [entry for entry in wb_buffer if not entry.discarded
                         and (entry.issued is None or entry.issued + WB_DATA_TAKEN > cycle)]
            self.flights = [flight for flight in self.flights if flight.write > cycle]
            self.writes_at.pop(cycle, None)
            cycle += 1

        return TimingResult(issue, wb_accept, wb_issue, wb_matched, export_transfer,
                            self.counters, cycle)

    # Instructions

    def _instruction_status(self, inst: Optional[Instruction],
                            cycle: int) -> tuple[str, list[tuple[int, int]]]:
        """What the head instruction can do in this cycle, and the pre-reads it would make."""
        if inst is None:
            return "empty", []
        if cycle < self.lanes_free:
            return "lanes", []
        if any(reg in self.awaiting for reg in touched_registers(inst)):
            return "awaiting", []
        kind = instruction_kind(inst)
        if kind == "export" and self.exports_outstanding >= self.export_entries:
            return "credit", []

        reads: dict[tuple[int, int], list[int]] = {}
        for role, reg, half in self._operand_halves(inst, kind):
            if (reg, half) in self.preread:
                continue
            source = self._source(inst, kind, role, reg, half, cycle)
            if source is None:
                return "forwarding", []
            if source == "bank":
                registers = reads.setdefault((bank_of(inst.warp, reg, self.swizzle), half), [])
                if reg not in registers:
                    registers.append(reg)

        busy = self.writes_at.get(cycle + READ_OFFSET, set())
        if all(len(regs) == 1 and key not in busy for key, regs in reads.items()):
            return "issued", []
        if kind != "alu":
            return "clash", []
        prereads = [(regs[0], key[1]) for key, regs in reads.items() if key not in busy]
        return ("preread", prereads) if prereads else ("clash", [])

    def _operand_halves(self, inst: Instruction, kind: str) -> list[tuple[str, int, int]]:
        halves = []
        for half in (0, 1):
            if not half_active(inst.mask, half):
                continue
            if kind in ("alu", "export"):
                halves.append(("src1", inst.src1, half))
            if kind == "alu":
                halves.append(("src2", inst.src2, half))
                if half_partial(inst.mask, half):
                    halves.append(("old", inst.dst, half))
        return halves

    def _producer(self, warp: int, reg: int, half: int, cycle: int) -> Optional[Flight]:
        for flight in reversed(self.flights):
            if flight.warp == warp and flight.reg == reg and half in flight.halves:
                return flight if flight.write > cycle else None
        return None

    def _source(self, inst: Instruction, kind: str, role: str, reg: int, half: int,
                cycle: int) -> Optional[str]:
        producer = self._producer(inst.warp, reg, half, cycle)
        if producer is None:
            return "bank"
        distance = producer.write - cycle
        if distance == 1:
            return "last_written"
        if distance == 2:
            return "merge"
        if distance == 3:
            return "merge_input"
        if distance == 4:
            if role == "old":
                return "merge_input_old"
            bypass = (kind == "alu" and producer.kind == "alu" and producer.passes == 1
                      and producer.mask == inst.mask and producer.issue == cycle - 1)
            return "lane" if bypass else None
        return None

    def _issue_instruction(self, inst: Instruction, kind: str, cycle: int) -> None:
        self.preread.clear()
        self.counters.add("instructions", 1)
        self.counters.add("threads", len(active_threads(inst.mask)))
        passes = 1

        if kind == "alu":
            passes = pass_count(inst.mask, self.lanes, self.compaction)
            self.counters.add("passes", passes)
            halves = frozenset(h for h in (0, 1) if half_active(inst.mask, h))
            self._schedule_write(inst.warp, inst.dst, halves, inst.mask, passes, "alu", cycle)

        elif kind == "export":
            self.exports_outstanding += 1
            self.export_queue.append(cycle + EXPORT_VISIBLE)
            if export_kind(inst) != 0:
                self.awaiting.add((inst.warp, inst.dst))

        self.lanes_free = cycle + passes

    def _schedule_write(self, warp: int, reg: int, halves: frozenset, mask: int, passes: int,
                        kind: str, cycle: int) -> None:
        write = cycle + WRITE_OFFSET + passes
        self.flights.append(Flight(warp, reg, halves, mask, passes, kind, cycle, write))
        bank = bank_of(warp, reg, self.swizzle)
        self.writes_at.setdefault(write, set()).update((bank, half) for half in halves)

    # Writebacks

    def _awaited(self, request: WritebackRequest) -> bool:
        return (request.warp, request.reg) in self.awaiting

    def _writeback_can_issue(self, request: WritebackRequest, cycle: int) -> bool:
        if cycle < self.lanes_free or self.preread or not self._awaited(request):
            return False
        if any(f.warp == request.warp and f.reg == request.reg for f in self.flights
               if f.write > cycle):
            return False
        busy = self.writes_at.get(cycle + READ_OFFSET, set())
        bank = bank_of(request.warp, request.reg, self.swizzle)
        return not any(half_partial(request.mask, h) and (bank, h) in busy for h in (0, 1))

    def _issue_writeback(self, request: WritebackRequest, cycle: int) -> None:
        # The write lands WRITE_OFFSET + 1 cycles after issue, as for a one-pass operation.
        self.awaiting.discard((request.warp, request.reg))
        halves = frozenset(h for h in (0, 1) if half_active(request.mask, h))
        if halves:
            self._schedule_write(request.warp, request.reg, halves, request.mask, WB_PASSES,
                                 "wb", cycle)


def simulate(instructions: Sequence[Instruction], lanes: int = LANES, **options) -> TimingResult:
    writebacks = options.pop("writebacks", ())
    max_cycles = options.pop("max_cycles", None)
    return IssueModel(lanes=lanes, **options).run(instructions, writebacks, max_cycles)

# ----------------------------------------------------------------------------
# Reset synchronizer
# ----------------------------------------------------------------------------


def internal_reset(pin_low: Sequence[bool], scan_mode: bool = False) -> list[Optional[bool]]:
    """A domain's reset after each rising edge, from the pin's sample at each edge."""
    # Each sample reaches the output register two edges later, however short the pulse, and
    # scan mode bypasses the two synchronizer flops. None marks edges before the first sample.
    delay = 0 if scan_mode else RESET_DELAY
    return [None] * delay + [bool(low) for low in pin_low[:len(pin_low) - delay]]


# ----------------------------------------------------------------------------
# Directed streams
# ----------------------------------------------------------------------------


def reg_in_bank(bank: int, index: int, warp: int = 0, swizzle: int = 0) -> int:
    """Register of row index in the given bank of a warp."""
    for low in range(4):
        if bank_of(warp, 4 * index + low, swizzle) == bank:
            return 4 * index + low
    raise ValueError(f"no register of bank {bank}")


def compact_mask(lanes: int) -> int:
    """L active threads split over two partial halves."""
    per_half = (1 << (lanes // 2)) - 1
    return per_half | (per_half << 8)


def full_warp_stream(count: int) -> list[Instruction]:
    return [Instruction(Opcode.ADD, i % 8, 2, 0, 1, 0xFFFF) for i in range(count)]


def compact_stream(count: int, lanes: int) -> list[Instruction]:
    # Sources avoid the destination bank and the bank written by the instruction four back,
    # which lands in this instruction's read cycle when one issues every cycle.
    stream = []
    for i in range(count):
        dst_bank = i % 3
        free = sorted({0, 1, 2, 3} - {dst_bank, (i - 4) % 3})
        warp = i % 8
        stream.append(Instruction(Opcode.ADD, warp, reg_in_bank(dst_bank, 1, warp),
                                  reg_in_bank(free[0], 2, warp), reg_in_bank(free[1], 3, warp),
                                  compact_mask(lanes)))
    return stream


def chain_stream(count: int, masks: Sequence[int], warps: int = 1) -> list[Instruction]:
    """Chains through rotating destinations, one per warp, interleaved in warp order."""
    # Destinations rotate over banks 0 to 2 and the constant source sits in bank 3, so no
    # read meets the write of the instruction four back.
    stream = []
    last = {}
    for i in range(count):
        warp = i % warps
        dst = reg_in_bank(i % 3, (i // 3) % 6 + 1, warp)
        constant = reg_in_bank(3, 0, warp)
        stream.append(Instruction(Opcode.ADD, warp, dst, last.get(warp, constant), constant,
                                  masks[i % len(masks)]))
        last[warp] = dst
    return stream


def export_stream(count: int) -> list[Instruction]:
    return [Instruction(Opcode.EXPORT_STORE, i % 8, 0, i % 32, 0, 0xFFFF) for i in range(count)]


def fixed_bank_stream(count: int, mask: int) -> list[Instruction]:
    return [Instruction(Opcode.ADD, i % 8, 6, 4, 5, mask) for i in range(count)]


def one_bank_stream(count: int, dst: int) -> list[Instruction]:
    return [Instruction(Opcode.ADD, i % 8, dst, 0, 4, 0xFFFF) for i in range(count)]


def writeback_stream(count: int) -> tuple[list[Instruction], list[WritebackRequest]]:
    exports = [Instruction(Opcode.EXPORT_1, i % 8, 8 + i // 8, 0, 0, 0xFFFF)
               for i in range(count)]
    requests = [WritebackRequest(i % 8, 8 + i // 8, 0xFFFF, offered=count + 8)
                for i in range(count)]
    return exports, requests

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The 48-instruction window spans whole periods of every pattern below (1 to 4 and 8).
STREAM_LENGTH = 80
WARM_UP       = 16
WINDOW        = 48


def steady_interval(stream: Sequence[Instruction], lanes: int, **options) -> Fraction:
    return simulate(stream, lanes, **options).interval(WARM_UP, WARM_UP + WINDOW)


def throughput_rows(lanes: int) -> list[tuple[str, Optional[Fraction], Fraction]]:
    """Stream name, interval stated by the interface specification, and model interval."""
    count = STREAM_LENGTH
    full = pass_count(0xFFFF, lanes, True)
    partial_mask = compact_mask(lanes)
    other_mask = partial_mask ^ 0x0101
    return [
        ("full warps, independent", Fraction(full),
         steady_interval(full_warp_stream(count), lanes)),
        ("L threads, independent", Fraction(1),
         steady_interval(compact_stream(count, lanes), lanes)),
        ("chain at distance 1, equal masks", Fraction(1),
         steady_interval(chain_stream(count, [partial_mask]), lanes)),
        ("chain at distance 1, unequal masks", Fraction(2),
         steady_interval(chain_stream(count, [partial_mask, other_mask]), lanes)),
        ("two interleaved chains", Fraction(1),
         steady_interval(chain_stream(count, [partial_mask], warps=2), lanes)),
        ("full-warp chain", Fraction(full + 1),
         steady_interval(chain_stream(count, [0xFFFF]), lanes)),
        ("exports, exp_ready high", Fraction(1),
         steady_interval(export_stream(count), lanes)),
        ("fixed bank, partial halves", Fraction(2),
         steady_interval(fixed_bank_stream(count, partial_mask), lanes)),
        ("r9 = r0 + r4, full warps", Fraction(full + 1),
         steady_interval(one_bank_stream(count, 9), lanes)),
        ("r8 = r0 + r4, full warps", None,
         steady_interval(one_bank_stream(count, 8), lanes)),
    ]


def sizing_rows() -> list[tuple[str, int, Fraction]]:
    rows = []
    for entries in (3, 4):
        interval = steady_interval(export_stream(STREAM_LENGTH), LANES, export_entries=entries)
        rows.append(("export buffer", entries, interval))
    for entries in (2, 4):
        exports, requests = writeback_stream(STREAM_LENGTH)
        result = simulate(exports, LANES, writebacks=requests, writeback_entries=entries)
        accepted = result.writeback_accept
        span = accepted[WARM_UP + WINDOW] - accepted[WARM_UP]
        rows.append(("writeback buffer", entries, Fraction(span, WINDOW)))
    return rows


def report() -> int:
    misses = 0
    print("Buffer sizing, cycles per transfer with the port always ready")
    print()
    print(f"  {'Buffer':<18} {'Entries':>7} {'Cycles':>7}")
    sizing = sizing_rows()
    for name, entries, interval in sizing:
        print(f"  {name:<18} {entries:>7} {float(interval):>7.2f}")
    export_rates = {entries: interval for name, entries, interval in sizing
                    if name == "export buffer"}
    if export_rates[4] != 1 or export_rates[3] <= 1:
        misses += 1
        print("  export buffer: 4 entries must sustain one export per cycle and 3 must not")

    print()
    print(f"Issue interval, cycles per instruction from instruction {WARM_UP} to "
          f"{WARM_UP + WINDOW}, swizzle 0")
    print()
    tables = {lanes: throughput_rows(lanes) for lanes in (8, 6)}
    print(f"  {'':<36} {'L = 8':>14} {'L = 6':>15}")
    print(f"  {'Stream':<36} {'stated':>7} {'model':>6} {'stated':>8} {'model':>6}")
    for index, (name, _, _) in enumerate(tables[8]):
        cells = []
        for lanes in (8, 6):
            _, stated, measured = tables[lanes][index]
            cells.append("-" if stated is None else f"{float(stated):.2f}")
            cells.append(f"{float(measured):.2f}")
            if stated is not None and stated != measured:
                misses += 1
        print(f"  {name:<36} {cells[0]:>7} {cells[1]:>6} {cells[2]:>8} {cells[3]:>6}")
    print()
    print("  The r9 and r8 streams read two registers of bank 0 in both halves, and the stated")
    print("  r9 figure adds one cycle for that clash. The r8 stream also writes bank 0, and at")
    print("  L = 8 that write meets the first read of every second instruction.")
    print()
    print(f"{misses} stated figures missed")
    return 1 if misses else 0

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


CASES_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases"


def main(argv: Optional[Sequence[str]] = None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m model.crf_timing")
    parser.add_argument("--report", action="store_true", help="print sizing and throughput")
    parser.add_argument("--cases", metavar="DIR", nargs="?", const=str(CASES_FOLDER),
                        help="write directed cases (default tests/cases)")
    args = parser.parse_args(argv)
    if not args.report and not args.cases:
        parser.error("give --report or --cases")
    status = 0
    if args.cases:
        from model.crf_cases import write_cases
        for path in write_cases(args.cases):
            print(f"wrote {path}")
    if args.report:
        status = report()
    return status


if __name__ == "__main__":
    sys.exit(main())
