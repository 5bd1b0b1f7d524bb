#!/usr/bin/env python3
"""Generate the test cases in tests/cases/ from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.cases import (TILES, Case, bypass_word, ctx_word, expgolomb_word, mvd_word,  # noqa: E402
                         qp_delta_word, remainder_word, term_word, write_case)
from model.ctx_table import ContextTable  # noqa: E402
from model.tile import encode_tile  # noqa: E402

TABLE = ContextTable()
KINDS = TABLE.kind_count_total
KIND_DELTA_QP = TABLE.kind_of("cu_qp_delta_abs")
KIND_MVD = TABLE.kind_of("abs_mvd_greater0_flag")


def random_prefix(rng, bits):
    # Two-byte NAL unit header of a slice, then random slice header bits
    data = bytearray([0x00, 0x41]) + bytearray(rng.getrandbits(8) for _ in range(255))
    length = (bits + 7) // 8
    data = data[:length]
    if bits % 8:
        data[-1] &= (0xFF << (8 - bits % 8)) & 0xFF
    return bytes(data)


def random_ctx_word(rng, kind=None):
    kind = rng.randrange(KINDS) if kind is None else kind
    return ctx_word(kind, rng.randrange(TABLE.kind_count[kind]), rng.getrandbits(1))


def remainder_value(rng, rice):
    pick = rng.random()
    if pick < 0.6:
        return rng.randrange(5 << rice)
    if pick < 0.95:
        return rng.randrange(5 << rice, 64 << rice)
    return rng.randrange(32768)


def context_phase(rng, tile, count):
    """Runs on one context with a skewed bin value, every context visited once first."""
    words = []
    for index in range(tile, TABLE.ctx_used, TILES):
        kind = max(k for k in range(KINDS) if TABLE.kind_base[k] <= index)
        words.append(ctx_word(kind, index - TABLE.kind_base[kind], rng.getrandbits(1)))
    kinds = list(range(KINDS))
    rng.shuffle(kinds)
    while len(words) < count:
        kind = kinds.pop() if kinds else rng.randrange(KINDS)
        increment = rng.randrange(TABLE.kind_count[kind])
        probability = rng.choice([0.02, 0.1, 0.3, 0.5, 0.7, 0.9, 0.98])
        run = rng.choice([1, 1, 2, 3, 4, 8, 16, 40])
        if rng.random() < 0.2:
            other = rng.randrange(TABLE.kind_count[kind])
            for position in range(run):
                step = increment if position % 2 == 0 else other
                words.append(ctx_word(kind, step, int(rng.random() < probability)))
        else:
            for _ in range(run):
                words.append(ctx_word(kind, increment, int(rng.random() < probability)))
    return words[:count]


def bypass_phase(rng, count, deltas=True):
    """Sign runs and remainders, and with deltas also the other bypass-heavy words."""
    words = []
    while len(words) < count:
        pick = rng.random() if deltas else rng.random() * 0.85
        if pick < 0.45:
            length = rng.randint(8, 32)
            words.append(bypass_word([rng.getrandbits(1) for _ in range(length)]))
        elif pick < 0.85:
            rice = rng.randrange(4)
            words.append(remainder_word(rice, remainder_value(rng, rice)))
        elif pick < 0.9:
            words.append(expgolomb_word(rng.randrange(16), rng.randrange(1 << rng.randint(1, 15))))
        elif pick < 0.95:
            words.append(qp_delta_word(rng.randint(-64, 63)))
        else:
            words.append(mvd_word(rng.randint(-300, 300), rng.randint(-300, 300)))
    return words


def mixed_stream(rng, count):
    words = []
    while len(words) < count:
        if rng.random() < 0.5:
            words.append(random_ctx_word(rng))
        else:
            words += bypass_phase(rng, 1)
        if rng.random() < 0.02:
            words.append(term_word(0))
    return words


def workload(name="workload", mask=0xFF):
    """With a smaller mask the active tiles keep the words of the full case."""
    rng = random.Random(101)
    case = Case(name, 27, 2, mask, random_prefix(rng, 100), 100)
    for tile in range(TILES):
        words = context_phase(rng, tile, 1500)
        case.phase[tile] = len(words)

        # The throughput goal is stated for sign runs and remainders alone. The
        # tile's own block of 32 words repeats, so that the bench's window of a
        # whole number of blocks holds the same bins as the words being coded
        # while it is accepted, however far acceptance runs ahead of the coder.
        # 96 blocks make every substream longer than the tile's 4 KB buffer.
        block = bypass_phase(rng, 32, deltas=False)
        words += block * 96
        if case.active(tile):
            case.words[tile] = words + [term_word(1)]
    return case


def context_of(index):
    kind = max(k for k in range(KINDS) if TABLE.kind_base[k] <= index)
    return kind, index - TABLE.kind_base[kind]


def ctx_runs():
    """Bins on one context back to back from the first word after the broadcast.

    Every stream opens with a run on one context, so the first groups read a
    state that the group ahead is still writing. Then one context returns after
    one to five groups (bypass runs of 8 to 32 bins fill the groups between),
    the two contexts of one regfile word alternate, and so do the contexts in
    the same row of both regfiles.
    """
    rng = random.Random(1010)
    case = Case("ctx_runs", 31, 1, 0x0F, random_prefix(rng, 40), 40)

    def coded(index, probability):
        kind, increment = context_of(index)
        return ctx_word(kind, increment, int(rng.random() < probability))

    for tile in range(4):
        probability = rng.choice([0.1, 0.5, 0.9])
        first = rng.randrange(TABLE.ctx_used)
        words = [coded(first, probability) for _ in range(12)]
        for _ in range(6):
            probability = rng.choice([0.05, 0.3, 0.5, 0.7, 0.95])
            index = rng.randrange(TABLE.ctx_used - 256)
            for distance in range(1, 6):
                words.append(coded(index, probability))
                if distance > 1:
                    words.append(bypass_word([rng.getrandbits(1) for _ in range(8 * (distance - 1))]))
                words.append(coded(index, probability))
            for partner in [index ^ 1, index + 256]:
                for _ in range(6):
                    words += [coded(index, probability), coded(partner, probability)]
            words += [qp_delta_word(rng.choice([-5, -3, 2, 4, 9])), mvd_word(rng.randint(-9, 9), rng.randint(1, 9))]
        case.words[tile] = words + [term_word(1)]
    return case


def south():
    rng = random.Random(202)
    case = Case("south", 22, 0, 0x0F, random_prefix(rng, 61), 61)
    for tile in range(4):
        case.words[tile] = mixed_stream(rng, 300) + [term_word(1)]
    return case


def edge_words(rng):
    words = []
    for rice in range(4):
        values = [0, (5 << rice) - 1, 5 << rice, 32767]
        for code in [0, 1, 2, 5, 6, 4094, 4095, 4096]:
            value = ((code + 5) << rice) | rng.randrange(1 << rice)
            if value <= 32767:
                values.append(value)
        words += [remainder_word(rice, value) for value in values]
    for order in range(16):
        for value in [0, (1 << order) - 1, min(1 << order, 32767), 32767]:
            words.append(expgolomb_word(order, value))
    for delta in [-64, -6, -5, -4, -1, 0, 1, 2, 4, 5, 6, 63]:
        words.append(qp_delta_word(delta))
    for x, y in [(0, 0), (1, 0), (0, -1), (2, -2), (3, -3), (32767, -32768), (-32768, 32767), (-32767, 1)]:
        words.append(mvd_word(x, y))
    for kind in range(KINDS):
        words.append(ctx_word(kind, TABLE.kind_count[kind] - 1, rng.getrandbits(1)))
        words.append(ctx_word(kind, 0, rng.getrandbits(1)))
    words += [bypass_word([1]), bypass_word([0]), bypass_word([1] * 32), term_word(0)]
    rng.shuffle(words)
    return words


def zero_runs(rng):
    """Runs of zero bypass bins give zero bytes, followed by small values."""
    words = []
    for _ in range(6):
        words += [bypass_word([0] * 32) for _ in range(rng.randint(3, 6))]
        words.append(bypass_word([0] * 30 + [rng.getrandbits(1), 1]))
        words.append(random_ctx_word(rng))
    return words


def mixed():
    rng = random.Random(303)
    prefix = bytearray(rng.getrandbits(8) for _ in range(256))
    prefix[0:2] = bytes([0x00, 0x41])
    for position, last in [(10, 0), (50, 1), (90, 2), (130, 3), (200, 0), (252, 1)]:
        prefix[position:position + 3] = bytes([0, 0, last])
    case = Case("mixed", 63, 0, 0xFF, bytes(prefix), 2048)
    for tile in range(TILES):
        words = edge_words(rng) + zero_runs(rng) + mixed_stream(rng, 100)
        case.words[tile] = words + [term_word(1)]
    return case


def overflow():
    rng = random.Random(404)
    case = Case("overflow", 30, 1, 0xFF, random_prefix(rng, 80), 80)
    for tile in range(TILES):
        case.words[tile] = mixed_stream(rng, 200) + [term_word(1)]
    case.windows[5] = 117
    return case


def errors():
    rng = random.Random(505)
    case = Case("errors", 37, 0, 0xFF, random_prefix(rng, 48), 48)
    for tile in range(TILES):
        case.words[tile] = mixed_stream(rng, 150)
    bad = [
        0x0000_0000_0000_0000,
        0x8000_0000_0000_0001,
        0xF123_4567_89AB_CDEF,
        ctx_word(63, 0, 1),
        ctx_word(KINDS, 0, 0),
        ctx_word(0, TABLE.kind_count[0], 1),
        ctx_word(KIND_MVD, 2, 1),
        ctx_word(KIND_DELTA_QP, 63, 0),
    ]
    for tile, words in [(3, bad), (6, bad[3:6])]:
        for word in words:
            case.words[tile].insert(rng.randrange(len(case.words[tile]) + 1), word)
    for tile in range(TILES):
        case.words[tile].append(term_word(1))
    return case


def two_slices():
    rng = random.Random(606)
    first = Case("slice_a", 18, 1, 0x35, random_prefix(rng, 72), 72)
    second = Case("slice_b", 44, 2, 0xCA, random_prefix(rng, 33), 33)
    for case in (first, second):
        for tile in range(TILES):
            if case.active(tile):
                case.words[tile] = mixed_stream(rng, 80) + [term_word(1)]
    return [first, second]


def stalls():
    """Context-coded bins between long bypass runs, over 4 KB a tile.

    Every substream fills its tile's buffer, so with the W channel slowed each
    coder stops and restarts many times, with context-coded and bypass groups
    in every stage of the chain when it stops.
    """
    rng = random.Random(808)
    case = Case("stalls", 33, 1, 0xFF, random_prefix(rng, 56), 56)
    for tile in range(TILES):
        words = []
        while len(words) < 6400:
            for _ in range(rng.randint(1, 3)):
                words.append(random_ctx_word(rng))
            if rng.random() < 0.8:
                words.append(bypass_word([rng.getrandbits(1) for _ in range(rng.randint(24, 32))]))
            else:
                rice = rng.randrange(4)
                words.append(remainder_word(rice, remainder_value(rng, rice)))
        case.words[tile] = words + [term_word(1)]
    return case


def ff_runs():
    """Bypass runs of mostly ones, so that the substreams hold many 0xFF runs.

    Each word draws its ones with its own probability, which gives runs from
    one byte to a few dozen, carries into them and short runs next to each
    other in one cycle's bytes. A context-coded word now and then moves the
    range. Each tile's last bypass run of ones is chosen so that its
    substream ends with a byte other than 0xFF and then 0xFF, both from the
    flush, so that the end releases a run that began in the same cycle.
    """
    rng = random.Random(909)
    case = Case("ff_runs", 40, 0, 0xFF, random_prefix(rng, 64), 64)
    for tile in range(TILES):
        words = []
        while len(words) < 600:
            ones = rng.choice([0.8, 0.9, 0.95, 0.98, 0.995])
            length = rng.randint(8, 32)
            words.append(bypass_word([int(rng.random() < ones) for _ in range(length)]))
            if rng.random() < 0.15:
                words.append(random_ctx_word(rng))
        for _ in range(1000):
            tail = [bypass_word([1] * rng.randint(1, 32)), term_word(1)]
            data = encode_tile(words + tail, case.slice_qp, case.init_type, TABLE).data
            if data[-1] == 0xFF and data[-2] != 0xFF:
                break
            words.append(bypass_word([rng.getrandbits(1) for _ in range(rng.randint(8, 32))]))
        else:
            raise RuntimeError(f"ff_runs tile {tile}: no tail ends with 0xFF")
        case.words[tile] = words + tail
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    cases = [workload(), south(), mixed(), overflow(), errors()] + two_slices() + [stalls(), ff_runs()]
    cases += [ctx_runs(), workload("workload_south", 0x0F)]
    for case in cases:
        expected = write_case(case, args.output)
        print(f"{case.name}: words {[len(w) for w in case.words]} "
              f"lengths {expected.lengths} header {len(expected.header)} errors {expected.error_mask:#04x}")


if __name__ == "__main__":
    main()
