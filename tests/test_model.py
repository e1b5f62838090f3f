# ============================================================================
# test_model.py: Quinebaug-CRF reference and timing model tests
# ============================================================================

import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.crf_model import (  # noqa: E402
    CrfModel, Instruction, Opcode, alu, bank_of, lane_map, pass_count, row_of, thread_bits,
)
from model import crf_timing  # noqa: E402
from model.crf_timing import WritebackRequest, simulate  # noqa: E402

# ----------------------------------------------------------------------------
# Lane operations at their limits
# ----------------------------------------------------------------------------

ALU_EDGES = [
    (Opcode.ADD,  0xFFFF_FFFF, 0x0000_0001, 0x0000_0000),
    (Opcode.ADD,  0x7FFF_FFFF, 0x0000_0001, 0x8000_0000),
    (Opcode.ADD,  0x8000_0000, 0x8000_0000, 0x0000_0000),
    (Opcode.SUB,  0x0000_0000, 0x0000_0001, 0xFFFF_FFFF),
    (Opcode.SUB,  0x8000_0000, 0x0000_0001, 0x7FFF_FFFF),
    (Opcode.SUB,  0x1234_5678, 0x1234_5678, 0x0000_0000),
    (Opcode.SLT,  0x8000_0000, 0x0000_0000, 1),
    (Opcode.SLT,  0x7FFF_FFFF, 0x8000_0000, 0),
    (Opcode.SLT,  0xFFFF_FFFF, 0x0000_0000, 1),
    (Opcode.SLT,  0x0000_0005, 0x0000_0005, 0),
    (Opcode.SLTU, 0x8000_0000, 0x0000_0000, 0),
    (Opcode.SLTU, 0x0000_0000, 0xFFFF_FFFF, 1),
    (Opcode.SLTU, 0xFFFF_FFFF, 0xFFFF_FFFF, 0),
    (Opcode.MIN,  0x8000_0000, 0x7FFF_FFFF, 0x8000_0000),
    (Opcode.MIN,  0xFFFF_FFFF, 0x0000_0000, 0xFFFF_FFFF),
    (Opcode.MAX,  0x8000_0000, 0x7FFF_FFFF, 0x7FFF_FFFF),
    (Opcode.MAX,  0xFFFF_FFFF, 0x0000_0000, 0x0000_0000),
    (Opcode.MINU, 0x8000_0000, 0x7FFF_FFFF, 0x7FFF_FFFF),
    (Opcode.MINU, 0xFFFF_FFFF, 0x0000_0000, 0x0000_0000),
    (Opcode.MAXU, 0x8000_0000, 0x7FFF_FFFF, 0x8000_0000),
    (Opcode.MAXU, 0xFFFF_FFFF, 0x0000_0001, 0xFFFF_FFFF),
    (Opcode.AND,  0xF0F0_F0F0, 0xFF00_FF00, 0xF000_F000),
    (Opcode.OR,   0xF0F0_F0F0, 0x0F0F_0F0F, 0xFFFF_FFFF),
    (Opcode.XOR,  0xFFFF_FFFF, 0x5555_5555, 0xAAAA_AAAA),
    (Opcode.SLL,  0x0000_0001, 0x0000_001F, 0x8000_0000),
    (Opcode.SLL,  0x0000_0001, 0x0000_0020, 0x0000_0001),
    (Opcode.SLL,  0x8000_0001, 0x0000_0021, 0x0000_0002),
    (Opcode.SLL,  0x0000_0003, 0xFFFF_FFFF, 0x8000_0000),
    (Opcode.SRL,  0x8000_0000, 0x0000_001F, 0x0000_0001),
    (Opcode.SRL,  0x8000_0000, 0x0000_0020, 0x8000_0000),
    (Opcode.SRL,  0xFFFF_FFFF, 0xFFFF_FFE1, 0x7FFF_FFFF),
    (Opcode.SRA,  0x8000_0000, 0x0000_001F, 0xFFFF_FFFF),
    (Opcode.SRA,  0x8000_0000, 0x0000_0001, 0xC000_0000),
    (Opcode.SRA,  0x7FFF_FFFF, 0x0000_001E, 0x0000_0001),
    (Opcode.SRA,  0x8000_0000, 0x0000_0040, 0x8000_0000),
]


@pytest.mark.parametrize("opcode, a, b, result", ALU_EDGES)
def test_alu_edge(opcode, a, b, result):
    assert alu(opcode, a, b) == result


def test_alu_rejects_non_alu_opcode():
    with pytest.raises(ValueError):
        alu(Opcode.EXPORT_STORE, 1, 2)

# ----------------------------------------------------------------------------
# Compaction and register file mapping
# ----------------------------------------------------------------------------


def test_compaction_map_compacted():
    assert lane_map(0x8001, 8, True) == {0: (0, 0), 15: (0, 1)}
    placed = lane_map(0xFFFE, 6, True)
    assert placed[1] == (0, 0)
    assert placed[7] == (1, 0)
    assert placed[15] == (2, 2)
    assert pass_count(0xFFFE, 6, True) == 3
    assert pass_count(0x0F0F, 8, True) == 1
    assert pass_count(0x0707, 6, True) == 1
    assert pass_count(0x0F0F, 6, True) == 2


def test_compaction_map_disabled():
    assert lane_map(0x8001, 8, False) == {0: (0, 0), 15: (1, 7)}
    assert lane_map(0x8001, 6, False) == {0: (0, 0), 15: (2, 3)}
    assert pass_count(0x0001, 8, False) == 2
    assert pass_count(0x0001, 6, False) == 3
    assert pass_count(0x0000, 8, False) == 0


SWIZZLE_CASES = [
    (0, 5, 6, 2),
    (1, 3, 2, 1),
    (1, 6, 3, 1),
    (2, 3, 1, 2),
    (2, 5, 2, 3),
    (3, 1, 0, 2),
    (3, 2, 0, 1),
    (3, 3, 1, 2),
]


@pytest.mark.parametrize("swizzle, warp, reg, bank", SWIZZLE_CASES)
def test_swizzle_table(swizzle, warp, reg, bank):
    assert bank_of(warp, reg, swizzle) == bank


def test_swizzle_is_a_permutation():
    for swizzle in range(4):
        places = {(bank_of(w, r, swizzle), row_of(w, r)) for w in range(8) for r in range(32)}
        assert len(places) == 256
    assert row_of(5, 29) == 47
    assert thread_bits(3) == ("lo", 96)
    assert thread_bits(9) == ("hi", 32)

# ----------------------------------------------------------------------------
# Instructions, exports and writebacks
# ----------------------------------------------------------------------------


def loaded_model(lanes=8):
    model = CrfModel(lanes=lanes)
    model.preset(0, 1, [0x100 + t for t in range(16)])
    model.preset(0, 2, [0x10 * t for t in range(16)])
    model.preset(0, 3, [0xAAAA_0000 | t for t in range(16)])
    return model


def test_partial_mask_keeps_inactive_threads():
    model = loaded_model()
    model.submit(Instruction(Opcode.SUB, 0, 3, 1, 2, 0x8001))
    row = model.read(0, 3)
    assert row[0] == 0x100
    assert row[15] == (0x10F - 0xF0)
    assert row[1:15] == [0xAAAA_0000 | t for t in range(1, 15)]


def test_results_do_not_depend_on_compaction_or_lanes():
    rows = []
    for lanes, compaction in ((8, True), (8, False), (6, True), (6, False)):
        model = loaded_model(lanes)
        model.configure(compaction, 0)
        model.submit(Instruction(Opcode.ADD, 0, 3, 1, 2, 0xB5E1))
        rows.append(model.read(0, 3))
    assert all(row == rows[0] for row in rows)


def test_export_fields():
    model = loaded_model()
    model.submit(Instruction(Opcode.EXPORT_2, 0, 9, 1, 4, 0x00F0))
    export = model.exports[-1]
    assert (export.warp, export.reg, export.kind, export.mask) == (0, 9, 2, 0x00F0)
    assert export.data[4:8] == (0x104, 0x105, 0x106, 0x107)
    assert export.data[0] is None
    assert (0, 9) in model.awaiting


def test_store_export_awaits_nothing():
    model = loaded_model()
    model.submit(Instruction(Opcode.EXPORT_STORE, 0, 9, 1, 0, 0xFFFF))
    assert not model.awaiting


def test_matched_writeback_merges_by_mask():
    model = loaded_model()
    model.submit(Instruction(Opcode.EXPORT_1, 0, 3, 1, 0, 0xFFFF))
    assert model.writeback(0, 3, [0xDEAD_0000 | t for t in range(16)], 0x00F0)
    row = model.read(0, 3)
    assert row[4:8] == [0xDEAD_0004, 0xDEAD_0005, 0xDEAD_0006, 0xDEAD_0007]
    assert row[3] == 0xAAAA_0003
    assert row[8] == 0xAAAA_0008
    assert not model.awaiting


def test_unmatched_writeback_is_discarded():
    model = loaded_model()
    before = model.read(0, 3)
    assert not model.writeback(0, 3, [0] * 16, 0xFFFF)
    assert model.read(0, 3) == before
    assert model.counters.discards == 1


def test_awaited_register_takes_effect_after_writeback():
    model = loaded_model()
    model.submit(Instruction(Opcode.EXPORT_1, 0, 5, 1, 0, 0xFFFF))
    model.submit(Instruction(Opcode.ADD, 0, 6, 5, 2, 0xFFFF))
    model.submit(Instruction(Opcode.OR, 0, 7, 1, 1, 0xFFFF))
    assert len(model.held) == 2
    assert model.counters.instructions == 1
    model.writeback(0, 5, [1000] * 16, 0xFFFF)
    assert not model.held
    assert model.read(0, 6) == [1000 + 0x10 * t for t in range(16)]
    assert model.read(0, 7) == [0x100 + t for t in range(16)]


def test_second_export_waits_for_first_result():
    model = loaded_model()
    model.submit(Instruction(Opcode.EXPORT_1, 0, 5, 1, 0, 0xFFFF))
    model.submit(Instruction(Opcode.EXPORT_3, 0, 5, 2, 0, 0xFFFF))
    assert len(model.exports) == 1
    model.writeback(0, 5, [7] * 16, 0xFFFF)
    assert len(model.exports) == 2
    assert (0, 5) in model.awaiting


def test_nops_and_counters():
    model = loaded_model()
    before = [model.read(0, r) for r in range(4)]
    for opcode in (0x0E, 0x0F, 0x14, 0x1F):
        model.submit(Instruction(opcode, 0, 1, 2, 3, 0xFFFF))
    model.submit(Instruction(Opcode.ADD, 0, 1, 2, 3, 0x0000))
    assert [model.read(0, r) for r in range(4)] == before
    model.submit(Instruction(Opcode.ADD, 0, 3, 1, 2, 0xFFFE))
    model.submit(Instruction(Opcode.EXPORT_STORE, 0, 3, 3, 0, 0x0003))
    counts = model.counters
    assert counts.instructions == 7
    assert counts.passes == 2
    assert counts.threads == 4 * 16 + 15 + 2


def test_swizzle_change_makes_contents_undefined():
    model = loaded_model()
    model.configure(False, 0)
    assert model.read(0, 1)[0] == 0x100
    model.configure(True, 2)
    assert model.read(0, 1) == [None] * 16

def test_core_reset():
    model = loaded_model()
    model.configure(False, 1)
    model.submit(Instruction(Opcode.EXPORT_1, 0, 5, 1, 0, 0xFFFF))
    model.submit(Instruction(Opcode.ADD, 0, 6, 5, 2, 0xFFFF))
    model.reset()
    assert (model.compaction, model.swizzle) == (True, 0)
    assert not model.awaiting and not model.held
    assert model.counters.instructions == 0
    assert model.read(0, 1) == [None] * 16

# ----------------------------------------------------------------------------
# Issue timing
# ----------------------------------------------------------------------------

COUNT = crf_timing.STREAM_LENGTH
FIRST = crf_timing.WARM_UP
LAST = crf_timing.WARM_UP + crf_timing.WINDOW


def interval(stream, lanes, **options):
    return simulate(stream, lanes, **options).interval(FIRST, LAST)


@pytest.mark.parametrize("lanes, cycles", [(8, 2), (6, 3)])
def test_full_warp_interval(lanes, cycles):
    assert interval(crf_timing.full_warp_stream(COUNT), lanes) == cycles


@pytest.mark.parametrize("lanes", [8, 6])
def test_lane_threads_every_cycle(lanes):
    assert interval(crf_timing.compact_stream(COUNT, lanes), lanes) == 1


@pytest.mark.parametrize("lanes", [8, 6])
def test_dependent_chains(lanes):
    mask = crf_timing.compact_mask(lanes)
    assert interval(crf_timing.chain_stream(COUNT, [mask]), lanes) == 1
    assert interval(crf_timing.chain_stream(COUNT, [mask, mask ^ 0x0101]), lanes) == 2
    assert interval(crf_timing.chain_stream(COUNT, [mask], warps=2), lanes) == 1
    full = pass_count(0xFFFF, lanes, True)
    assert interval(crf_timing.chain_stream(COUNT, [0xFFFF]), lanes) == full + 1


@pytest.mark.parametrize("lanes, mask", [(8, 0x5555), (8, 0x0F0F), (6, 0x1515)])
def test_fixed_bank_partial_stream(lanes, mask):
    assert interval(crf_timing.fixed_bank_stream(COUNT, mask), lanes) == 2


@pytest.mark.parametrize("lanes", [8, 6])
def test_source_clash_adds_a_cycle(lanes):
    full = pass_count(0xFFFF, lanes, True)
    assert interval(crf_timing.one_bank_stream(COUNT, 9), lanes) == full + 1


def test_export_buffer_sizing():
    stream = crf_timing.export_stream(COUNT)
    assert interval(stream, 8, export_entries=4) == 1
    assert interval(stream, 8, export_entries=3) == Fraction(4, 3)


def test_export_stalls_on_exp_ready():
    stream = crf_timing.export_stream(12)
    result = simulate(stream, 8, exp_ready=crf_timing.ready_pattern("0" * 10 + "1" * 90))
    assert result.issue[:5] == [0, 1, 2, 3, 11]
    assert result.export_transfer[0] == 10


def test_write_cycle_and_forwarding_window():
    # Consumer with a different mask waits for the merge register input, two cycles on.
    producer = Instruction(Opcode.ADD, 0, 1, 2, 3, 0x00FF)
    consumer = Instruction(Opcode.ADD, 0, 5, 1, 3, 0x007F)
    assert simulate([producer, consumer], 8).issue == [0, 2]
    same_mask = Instruction(Opcode.ADD, 0, 5, 1, 3, 0x00FF)
    assert simulate([producer, same_mask], 8).issue == [0, 1]
    export = Instruction(Opcode.EXPORT_STORE, 0, 0, 1, 0, 0x00FF)
    assert simulate([producer, export], 8).issue == [0, 2]


def test_old_value_forwarded_from_two_pass_producer():
    producer = Instruction(Opcode.ADD, 0, 1, 2, 3, 0xFFFF)
    partial = Instruction(Opcode.SUB, 0, 1, 2, 3, 0x000F)
    reader = Instruction(Opcode.SUB, 0, 5, 1, 3, 0x000F)
    assert simulate([producer, partial], 8).issue == [0, 2]
    assert simulate([producer, reader], 8).issue == [0, 3]


def test_read_waits_for_write_in_its_half_bank():
    # r0 lo of warp 1 is written in cycle 5, so a read of r4 lo of warp 1 moves to cycle 6.
    writer = Instruction(Opcode.ADD, 1, 0, 1, 2, 0x00FF)
    fillers = [Instruction(0x0E, 0, 0, 0, 0, 0)] * 3
    reader = Instruction(Opcode.EXPORT_STORE, 1, 0, 4, 0, 0x00FF)
    result = simulate([writer] + fillers + [reader], 8)
    assert result.issue == [0, 1, 2, 3, 5]
    assert result.counters.stalls == 1


def test_load_use_waits_for_writeback():
    load = Instruction(Opcode.EXPORT_1, 0, 5, 1, 0, 0xFFFF)
    reader = Instruction(Opcode.ADD, 0, 6, 5, 2, 0xFFFF)
    result = simulate([load, reader], 8, writebacks=[WritebackRequest(0, 5, 0xFFFF, offered=10)])
    assert result.writeback_accept == [10]
    assert result.writeback_issue == [11]
    assert result.writeback_matched == [True]
    assert result.issue == [0, 13]


NOP = Instruction(0x1F, 0, 0, 0, 0, 0)


def test_writeback_takes_priority_after_four_cycles():
    loads = [Instruction(Opcode.EXPORT_1, 0, reg, reg, 0, 0xFFFF) for reg in (5, 9, 13, 17)]
    requests = [WritebackRequest(0, reg, 0xFFFF, offered=8) for reg in (5, 9, 13, 17)]
    result = simulate(loads + [NOP] * 30, 8, writebacks=requests)

    # The age counts from the cycle after acceptance, also behind the other entry.
    assert result.writeback_accept == [8, 9, 16, 17]
    assert result.writeback_issue == [13, 14, 21, 22]
    assert result.issue[4:16] == [4, 5, 6, 7, 8, 9, 10, 11, 12, 15, 16, 17]


def test_unmatched_writeback_takes_no_issue_cycle():
    requests = [WritebackRequest(0, 9, 0xFFFF)] * 3
    result = simulate([NOP] * 12, 8, writebacks=requests)
    assert result.writeback_accept == [0, 1, 2]
    assert result.writeback_issue == [-1, -1, -1]
    assert result.issue == list(range(12))
    assert result.counters.discards == 3


@pytest.mark.parametrize("fillers, reader_issue, stalls", [(7, 9, 0), (8, 11, 1), (9, 11, 0)])
def test_writeback_write_cycle(fillers, reader_issue, stalls):
    # The writeback issues aged in cycle 6 and writes bank 1 in cycle 11. A reader of bank 1
    # that would read in cycle 11 waits one cycle.
    load = Instruction(Opcode.EXPORT_1, 1, 5, 5, 0, 0xFFFF)
    reader = Instruction(Opcode.EXPORT_STORE, 0, 0, 1, 0, 0xFFFF)
    request = WritebackRequest(1, 5, 0xFFFF, offered=1)
    result = simulate([load] + [NOP] * fillers + [reader], 8, writebacks=[request])
    assert result.writeback_issue == [6]
    assert result.issue[-1] == reader_issue
    assert result.counters.stalls == stalls


def test_writeback_waits_for_held_preread():
    # r0, r4 and the old value of r8 share bank 0 lo, so the operation pre-reads in cycles 1
    # and 2 and issues in 3. The writeback would beat a first pre-read, but waits while one is
    # held.
    load = Instruction(Opcode.EXPORT_1, 2, 3, 3, 0, 0xFFFF)
    clash = Instruction(Opcode.ADD, 3, 8, 0, 4, 0x000F)
    result = simulate([load, clash], 8, writebacks=[WritebackRequest(2, 3, 0xFFFF, offered=1)])
    assert result.issue == [0, 3]
    assert result.writeback_issue == [4]
    assert result.counters.stalls == 2


@pytest.mark.parametrize("partial, stream_mask", [(0x0001, 0x00FF), (0x0100, 0xFF00)])
def test_aged_writeback_beats_a_stream_into_its_half_bank(partial, stream_mask):
    # Every operation writes the half of bank 0 that the writeback to r0 of warp 1 must read, one
    # a cycle. Once aged, the writeback keeps the stream out until the writes have drained.
    loads = [Instruction(Opcode.EXPORT_1, 1, reg, 3, 0, mask)
             for reg, mask in ((0, partial), (1, 0xFFFF), (2, 0xFFFF))]
    stream = [Instruction(Opcode.ADD, 0, 4 * (i % 8), 4 * (i % 8) + 1, 4 * (i % 8) + 2,
                          stream_mask) for i in range(1500)]
    requests = [WritebackRequest(1, 0, partial, offered=60),
                WritebackRequest(1, 1, 0xFFFF, offered=61),
                WritebackRequest(1, 2, 0xFFFF, offered=62)]
    result = simulate(loads + stream, 8, writebacks=requests)
    assert result.writeback_accept == [60, 61, 72]
    assert result.writeback_issue == [69, 70, 74]
    assert result.writeback_matched == [True, True, True]
    assert result.issue[-1] == 1510


def test_aged_writeback_waits_for_held_preread_at_most_the_bound():
    # Four writes of bank 0 lo leave slot 1 busy for four cycles, so the operation that reads r16,
    # r20 and the old value of r24 there pre-reads its high half first and issues six cycles
    # after its first pre-read, over two passes. The partial writeback clashes until then, ages
    # one cycle after the first pre-read and issues seven cycles after that.
    load = Instruction(Opcode.EXPORT_1, 1, 0, 3, 0, 0xFFFF)
    fillers = [Instruction(Opcode.ADD, 0, 7 + 4 * (i % 3), 1, 2, 0x00FF) for i in range(30)]
    writers = [Instruction(Opcode.ADD, 0, 4 * i, 1, 2, 0x00FF) for i in range(4)]
    head = Instruction(Opcode.ADD, 0, 24, 16, 20, 0xFF7F)
    result = simulate([load] + fillers + writers + [head] + fillers[:5], 8,
                      writebacks=[WritebackRequest(1, 0, 0x0001, offered=31)])
    assert result.issue[31:36] == [31, 32, 33, 34, 41]
    assert result.writeback_accept == [31]
    aged = 31 + 1 + crf_timing.WB_PRIORITY_WAIT
    assert result.writeback_issue == [aged + crf_timing.WB_AGED_BOUND]


def random_writeback_traffic(seed):
    rng = random.Random(seed)
    masks = [0xFFFF, 0x00FF, 0xFF00, 0x0001, 0x0100, 0x8001, 0x0F0F, 0x7FFF, 0xFFFE, 0x3333]
    bank = rng.randrange(4)
    instructions, exports = [], []

    def register():
        return 4 * rng.randrange(8) + bank if rng.random() < 0.7 else rng.randrange(8)

    for position in range(rng.randint(20, 80)):
        if rng.random() < 0.15:
            # exports of warps 2 and 3, which no operation touches, so early results are
            # discarded without holding the stream
            reg, mask = len(exports) % 32, rng.choice(masks)
            warp = 2 + len(exports) // 32
            instructions.append(Instruction(Opcode.EXPORT_1 + rng.randrange(3), warp, reg, reg,
                                            0, mask))
            exports.append((warp, reg, mask, position))
        else:
            instructions.append(Instruction(rng.randrange(14), rng.randrange(2), register(),
                                            register(), register(), rng.choice(masks)))
    requests, offered = [], 0
    for warp, reg, mask, position in exports:
        offered = max(offered, int(position * rng.uniform(1.0, 2.5)) + rng.randint(0, 20))
        requests.append(WritebackRequest(warp, reg, rng.choice([mask, rng.choice(masks)]),
                                         offered))
        offered += rng.randint(0, 3)
    options = dict(compaction=rng.random() < 0.8, swizzle=rng.randrange(4))
    return instructions, requests, options


def test_aged_writeback_bound_on_random_traffic():
    worst = 0
    for seed in range(400):
        instructions, requests, options = random_writeback_traffic(seed)
        result = simulate(instructions, 8, writebacks=requests, **options)
        previous = -1
        for accepted, issued in zip(result.writeback_accept, result.writeback_issue):
            if issued < 0:
                continue
            aged = max(accepted + 1 + crf_timing.WB_PRIORITY_WAIT, previous + 1)
            assert issued - aged <= crf_timing.WB_AGED_BOUND, f"seed {seed}"
            worst = max(worst, issued - aged)
            previous = issued
    assert worst > 0


def test_writeback_buffer_loop():
    exports, requests = crf_timing.writeback_stream(COUNT)
    accepted = simulate(exports, 8, writebacks=requests).writeback_accept
    assert Fraction(accepted[LAST] - accepted[FIRST], LAST - FIRST) == 2
    accepted = simulate(exports, 8, writebacks=requests, writeback_entries=4).writeback_accept
    assert Fraction(accepted[LAST] - accepted[FIRST], LAST - FIRST) == 1


def test_timing_counters_match_functional_model():
    stream = crf_timing.chain_stream(40, [0x0F0F, 0xFFFF, 0x0000, 0x8001])
    stream += crf_timing.export_stream(5) + [Instruction(0x15, 0, 0, 0, 0, 0x00FF)]
    for compaction in (True, False):
        model = CrfModel(lanes=6)
        model.configure(compaction, 0)
        for inst in stream:
            model.submit(inst)
        timing = simulate(stream, 6, compaction=compaction).counters
        assert (timing.instructions, timing.passes, timing.threads) == (
            model.counters.instructions, model.counters.passes, model.counters.threads)


def test_unmatched_writeback_is_counted():
    result = simulate([], 8, writebacks=[WritebackRequest(2, 9, 0xFFFF)])
    assert result.writeback_matched == [False]
    assert result.counters.discards == 1


def test_missing_writeback_is_reported():
    load = Instruction(Opcode.EXPORT_1, 0, 5, 1, 0, 0xFFFF)
    reader = Instruction(Opcode.ADD, 0, 6, 5, 2, 0xFFFF)
    with pytest.raises(crf_timing.DeadlockError):
        simulate([load, reader], 8, max_cycles=100)

# ----------------------------------------------------------------------------
# Reset synchronizer
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("samples", [1, 2, 3, 5])
def test_reset_lasts_as_many_cycles_as_low_samples(samples):
    pin_low = [False] * 4 + [True] * samples + [False] * 6
    reset = crf_timing.internal_reset(pin_low)
    assert reset[:2] == [None, None]
    assert [edge for edge, value in enumerate(reset) if value] == list(range(6, 6 + samples))


def test_reset_in_scan_mode_follows_the_pin():
    pin_low = [False] * 4 + [True] + [False] * 3
    assert crf_timing.internal_reset(pin_low, scan_mode=True) == pin_low


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def test_report_and_cases(tmp_path):
    report = subprocess.run([sys.executable, "-m", "model.crf_timing", "--report",
                             "--cases", str(tmp_path)], cwd=ROOT, capture_output=True,
                            text=True, timeout=60)
    assert report.returncode == 0, report.stdout + report.stderr
    assert "0 stated figures missed" in report.stdout
    files = sorted(tmp_path.iterdir())
    assert len(files) == 5
    for path in files:
        assert path.read_text().startswith("# generated by python3 -m model.crf_timing --cases")
    for path in files:
        committed = ROOT / "tests" / "cases" / path.name
        assert committed.read_text() == path.read_text(), f"{committed} is out of date"
    vectors = (tmp_path / "alu_vectors.hex").read_text().splitlines()
    assert "00 ffffffff 00000001 00000000" in vectors
    assert "0d 80000000 0000001f ffffffff" in vectors
