"""Test case files: words, words to expected outputs, writing and checking.

Run as `python3 -m model.cases CASE_DIR...` to check case folders against the model.
"""

import sys
from pathlib import Path

from .binarize import OP_BYPASS, OP_CTX, OP_EXPGOLOMB, OP_MVD, OP_QP_DELTA, OP_REMAINDER, OP_TERM
from .ctx_table import ContextTable
from .merger import ENTRY_OFFSET_LEN_CODE, remove_emulation_prevention, slice_header
from .tile import decode_check, encode_tile

TILES = 8
PREFIX_BYTES = 256
DEFAULT_WINDOW = 0x100000
COUNT_LINES = 27


# Word constructors

def ctx_word(kind, increment, value):
    return (OP_CTX << 60) | (kind << 54) | (increment << 48) | (value << 47)


def bypass_word(bins):
    value = 0
    for bin_value in bins:
        value = (value << 1) | bin_value
    return (OP_BYPASS << 60) | ((len(bins) - 1) << 48) | (value << (32 - len(bins)))


def remainder_word(rice, value):
    return (OP_REMAINDER << 60) | (rice << 48) | value


def expgolomb_word(order, value):
    return (OP_EXPGOLOMB << 60) | (order << 48) | value


def qp_delta_word(delta):
    return (OP_QP_DELTA << 60) | (delta & 0xFF)


def mvd_word(x, y):
    return (OP_MVD << 60) | ((x & 0xFFFF) << 16) | (y & 0xFFFF)


def term_word(value):
    return (OP_TERM << 60) | (value << 47)


class Case:
    def __init__(self, name, slice_qp, init_type, mask, prefix, prefix_bits):
        self.name = name
        self.slice_qp = slice_qp
        self.init_type = init_type
        self.mask = mask
        self.prefix = bytes(prefix) + bytes(PREFIX_BYTES - len(prefix))
        self.prefix_bits = prefix_bits
        self.words = [[] for _ in range(TILES)]
        self.phase = [None] * TILES
        self.windows = [DEFAULT_WINDOW] * TILES

    def active(self, tile):
        return (self.mask >> tile) & 1


class Expected:
    def __init__(self, case, table=None):
        table = table or ContextTable()
        self.results = [None] * TILES
        self.lengths = [0] * TILES
        self.error_mask = 0
        for tile in range(TILES):
            if not case.active(tile):
                continue
            result = encode_tile(case.words[tile], case.slice_qp, case.init_type, table)
            if result.words_used != len(case.words[tile]):
                raise ValueError(f"{case.name} tile {tile}: words after the final TERM")
            self.results[tile] = result
            self.lengths[tile] = len(result.data_ep)
            self.error_mask |= int(result.error) << tile
        self.header = slice_header(case.prefix, case.prefix_bits, self.lengths, case.mask)

    def window_bytes(self, case, tile):
        if self.results[tile] is None:
            return b""
        return self.results[tile].data_ep[:case.windows[tile]]

    def counts(self, case):
        words = [len(case.words[tile]) if case.active(tile) else 0 for tile in range(TILES)]
        overflow_mask = sum(1 << tile for tile in range(TILES) if self.lengths[tile] > case.windows[tile])
        counts = words + self.lengths + [len(self.header)] + case.windows + [overflow_mask, self.error_mask]
        assert len(counts) == COUNT_LINES
        return counts


# Case files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(case, expected):
    files = {
        "slice.hex": hex_lines([case.slice_qp, case.init_type, case.mask, case.prefix_bits], 4),
        "prefix.hex": hex_lines(case.prefix, 2),
        "hdr.hex": hex_lines(expected.header, 2),
        "counts.hex": hex_lines(expected.counts(case), 8),
    }
    for tile in range(TILES):
        result = expected.results[tile]
        if result is None:
            files[f"words_{tile}.hex"] = "0\n"
            files[f"bins_{tile}.hex"] = "0\n"
            files[f"sub_{tile}.hex"] = "0\n"
            files[f"phase_{tile}.hex"] = "0\n0\n"
            continue
        files[f"words_{tile}.hex"] = hex_lines(case.words[tile], 16)
        files[f"bins_{tile}.hex"] = hex_lines(result.word_bins, 2)
        files[f"sub_{tile}.hex"] = hex_lines(expected.window_bytes(case, tile), 2)
        term_index = len(case.words[tile]) - 1
        first_bypass = case.phase[tile] if case.phase[tile] is not None else 0
        files[f"phase_{tile}.hex"] = hex_lines([first_bypass, term_index], 8)
    return files


def write_case(case, root):
    expected = Expected(case)
    folder = Path(root) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in case_files(case, expected).items():
        (folder / name).write_text(text)
    return expected


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    slice_qp, init_type, mask, prefix_bits = read_hex(folder / "slice.hex")
    case = Case(folder.name, slice_qp, init_type, mask, bytes(read_hex(folder / "prefix.hex")), prefix_bits)
    counts = read_hex(folder / "counts.hex")
    for tile in range(TILES):
        if case.active(tile):
            case.words[tile] = read_hex(folder / f"words_{tile}.hex")
            case.phase[tile] = read_hex(folder / f"phase_{tile}.hex")[0]
    case.windows = counts[2 * TILES + 1:3 * TILES + 1]
    return case


def parse_header(data, prefix_bits, mask):
    """Entry point offsets read back from header bytes after emulation prevention."""
    raw = remove_emulation_prevention(data)
    bits = [(raw[i >> 3] >> (7 - (i & 7))) & 1 for i in range(8 * len(raw))]
    position = prefix_bits
    if bin(mask).count("1") > 1:
        if bits[position:position + 11] != ENTRY_OFFSET_LEN_CODE:
            return None
        position += 11
    offsets = []
    for _ in range(bin(mask).count("1") - 1):
        offsets.append(int("".join(map(str, bits[position:position + 32])), 2))
        position += 32
    if bits[position] != 1 or any(bits[position + 1:]) or len(bits) - position > 8:
        return None
    return offsets


def check_case(folder):
    """Compares a case folder with the model and decodes its substreams; returns faults."""
    folder = Path(folder)
    faults = []
    case = read_case(folder)
    expected = Expected(case)
    for name, text in case_files(case, expected).items():
        path = folder / name
        if not path.exists():
            faults.append(f"{name}: missing")
        elif read_hex(path) != [int(line, 16) for line in text.split()]:
            faults.append(f"{name}: differs from the model")

    counts = read_hex(folder / "counts.hex")
    for tile in range(TILES):
        result = expected.results[tile]
        if result is None:
            continue
        window = bytes(read_hex(folder / f"sub_{tile}.hex"))
        if counts[TILES + tile] <= counts[2 * TILES + 1 + tile]:
            data = remove_emulation_prevention(window)
        else:
            data = result.data
        for fault in decode_check(data, result.bins, case.slice_qp, case.init_type):
            faults.append(f"sub_{tile}.hex: {fault}")

    offsets = parse_header(bytes(read_hex(folder / "hdr.hex")), case.prefix_bits, case.mask)
    active = [tile for tile in range(TILES) if case.active(tile)]
    if offsets is None or offsets != [counts[TILES + tile] - 1 for tile in active[:-1]]:
        faults.append("hdr.hex: entry point offsets do not match counts.hex")
    return faults


def main(folders):
    failed = 0
    for folder in [Path(name) for name in folders if Path(name).is_dir()]:
        faults = check_case(folder)
        print(f"{'FAIL' if faults else 'pass'} {folder}")
        for fault in faults:
            print(f"  {fault}")
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
