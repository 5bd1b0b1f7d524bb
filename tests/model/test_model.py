"""Self-test of the reference model; run with `python3 tests/model/test_model.py`."""

import random
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.binarize import expgolomb_bins, remainder_bins  # noqa: E402
from model.cases import (bypass_word, check_case, ctx_word, expgolomb_word, mvd_word,  # noqa: E402
                         qp_delta_word, remainder_word, term_word)
from model.ctx_table import ContextTable, init_state  # noqa: E402
from model.merger import emulation_prevention, remove_emulation_prevention, slice_header  # noqa: E402
from model.tile import decode_check, encode_tile  # noqa: E402

TABLE = ContextTable()


class ContextTableTest(unittest.TestCase):
    def test_counts(self):
        self.assertEqual(TABLE.ctx_used, 378)
        self.assertEqual(TABLE.kind_count_total, 63)
        for name, count in [("sig_coeff_flag", 63), ("par_level_flag", 33), ("coeff_sign_flag", 6),
                            ("last_sig_coeff_x_prefix", 23), ("sb_coded_flag", 7), ("split_cu_flag", 9),
                            ("cu_qp_delta_abs", 2)]:
            self.assertEqual(TABLE.kind_count[TABLE.kind_of(name)], count, name)
        self.assertEqual(TABLE.names.count("abs_level_gtx_flag"), 72)

    def test_package_up_to_date(self):
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_ctx_table.py"), "--check"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)

    def test_init_state(self):
        # initValue 62 at QP 32: m = 3, n = 109, preCtxState clipped to 127
        self.assertEqual(init_state(62, 0, 32), [1016, 16256, 2, 5])
        # initValue 35 at QP 16: m = 0, n = 55
        self.assertEqual(init_state(35, 13, 16), [440, 7040, 5, 9])
        # initValue 0 at QP 63: m = -4, n = 1, clipped to 1
        self.assertEqual(init_state(0, 0, 63), [8, 128, 2, 5])


class BinarizationTest(unittest.TestCase):
    def test_remainder(self):
        self.assertEqual(remainder_bins(0, 0), [0])
        self.assertEqual(remainder_bins(0, 4), [1, 1, 1, 1, 0])
        self.assertEqual(remainder_bins(0, 5), [1, 1, 1, 1, 1, 0])
        self.assertEqual(remainder_bins(0, 6), [1] * 6 + [0, 0])
        self.assertEqual(remainder_bins(0, 7), [1] * 6 + [0, 1])
        self.assertEqual(remainder_bins(2, 3), [0, 1, 1])
        self.assertEqual(remainder_bins(1, 10), [1] * 5 + [0, 0])
        self.assertEqual(remainder_bins(0, 4100), [1] * 17 + [0] * 15)
        # c = 32762, and c - 4095 = 28667 is 110111111111011
        self.assertEqual(remainder_bins(0, 32767), [1] * 17 + [1, 1, 0] + [1] * 9 + [0, 1, 1])
        self.assertEqual(len(remainder_bins(0, 4099)), 16 + 12)

    def test_expgolomb(self):
        self.assertEqual(expgolomb_bins(0, 0), [0])
        self.assertEqual(expgolomb_bins(0, 1), [1, 0, 0])
        self.assertEqual(expgolomb_bins(0, 2), [1, 0, 1])
        self.assertEqual(expgolomb_bins(1, 5), [1, 0, 1, 1])
        self.assertEqual(expgolomb_bins(15, 32767), [0] + [1] * 15)


class HandWorkedTest(unittest.TestCase):
    def test_four_bins(self):
        # Context 0 (initValue 62, shiftIdx 0) at QP 32, init type 0: the MPS
        # with range 510 to 506, then an LPS of range 4 (five outstanding bits
        # and a first bit that is dropped), a bypass 1, then the terminate bin
        # and the flush give 1111110011111111.
        words = [ctx_word(0, 0, 1), ctx_word(0, 0, 0), bypass_word([1]), term_word(1)]
        result = encode_tile(words, 32, 0, TABLE)
        self.assertEqual(result.data, bytes([0xFC, 0xFF]))
        self.assertEqual(result.word_bins, [1, 1, 1, 1])
        self.assertFalse(result.error)

    def test_header(self):
        # Two tiles of 5 and 7 bytes, empty prefix: 00000100000, the offset 4 in
        # 32 bits, the stop bit; the zero run after 0x04 needs one 0x03.
        header = slice_header(bytes(256), 0, [5, 7, 0, 0, 0, 0, 0, 0], 0x03)
        self.assertEqual(header, bytes([0x04, 0x00, 0x00, 0x03, 0x00, 0x00, 0x90]))

    def test_header_one_tile(self):
        # One tile has no entry point (H.266 slice_header: NumEntryPoints 0), so
        # neither sh_entry_offset_len_minus1 nor an offset is sent: the stop bit
        # follows the prefix, here after 3 prefix bits 101.
        self.assertEqual(slice_header(bytes(256), 0, [5, 0, 0, 0, 0, 0, 0, 0], 0x01), bytes([0x80]))
        self.assertEqual(slice_header(bytes([0xA0] + [0] * 255), 3, [0, 0, 0, 9, 0, 0, 0, 0], 0x08),
                         bytes([0xB0]))


class EmulationPreventionTest(unittest.TestCase):
    CASES = [
        ("000000", "00000300"),
        ("000001000002", "0000030100000302"),
        ("000004", "000004"),
        ("000003", "00000303"),
        ("00000000", "0000030000"),
        ("0100000003000000", "010000030003000003 00".replace(" ", "")),
        ("ff0000ff", "ff0000ff"),
    ]

    def test_strings(self):
        for raw, coded in self.CASES:
            self.assertEqual(emulation_prevention(bytes.fromhex(raw)).hex(), coded, raw)
            self.assertEqual(remove_emulation_prevention(bytes.fromhex(coded)).hex(), raw, coded)


def random_words(rng, count, rice=None, order=None):
    words = []
    for _ in range(count):
        opcode = rng.randint(1, 7)
        if opcode == 1:
            kind = rng.randrange(TABLE.kind_count_total)
            words.append(ctx_word(kind, rng.randrange(TABLE.kind_count[kind]), rng.getrandbits(1)))
        elif opcode == 2:
            words.append(bypass_word([rng.getrandbits(1) for _ in range(rng.randint(1, 32))]))
        elif opcode == 3:
            words.append(remainder_word(rng.randrange(4) if rice is None else rice, rng.randrange(32768) >> rng.randrange(16)))
        elif opcode == 4:
            words.append(expgolomb_word(rng.randrange(16) if order is None else order, rng.randrange(32768) >> rng.randrange(16)))
        elif opcode == 5:
            words.append(qp_delta_word(rng.randint(-128, 127)))
        elif opcode == 6:
            words.append(mvd_word(rng.randint(-32768, 32767) >> rng.randrange(16), rng.randint(-32768, 32767) >> rng.randrange(16)))
        else:
            words.append(term_word(0))
    return words + [term_word(1)]


class RoundTripTest(unittest.TestCase):
    def round_trip(self, words, slice_qp, init_type):
        result = encode_tile(words, slice_qp, init_type, TABLE)
        faults = decode_check(result.data, result.bins, slice_qp, init_type, TABLE)
        self.assertEqual(faults, [], f"QP {slice_qp} init type {init_type}")

    def test_every_qp_and_init_type(self):
        rng = random.Random(7)
        for slice_qp in range(64):
            for init_type in range(3):
                self.round_trip(random_words(rng, 60), slice_qp, init_type)

    def test_every_rice_and_order(self):
        rng = random.Random(8)
        for rice in range(4):
            self.round_trip(random_words(rng, 300, rice=rice), rng.randrange(64), rng.randrange(3))
        for order in range(16):
            self.round_trip(random_words(rng, 200, order=order), rng.randrange(64), rng.randrange(3))

    def test_wrong_bin_is_caught(self):
        words = random_words(random.Random(9), 100)
        result = encode_tile(words, 30, 1, TABLE)
        bins = list(result.bins)
        mode, context, value = bins[40]
        bins[40] = (mode, context, 1 - value)
        self.assertNotEqual(decode_check(result.data, bins, 30, 1, TABLE), [])

    def test_illegal_words_are_dropped(self):
        clean = [ctx_word(0, 0, 1), remainder_word(1, 9), term_word(1)]
        dirty = [0x8000_0000_0000_0000, ctx_word(0, 0, 1), ctx_word(63, 0, 1), remainder_word(1, 9),
                 ctx_word(0, 9, 0), term_word(1)]
        reference = encode_tile(clean, 40, 2, TABLE)
        result = encode_tile(dirty, 40, 2, TABLE)
        self.assertTrue(result.error)
        self.assertFalse(reference.error)
        self.assertEqual(result.data, reference.data)
        self.assertEqual(result.word_bins, [0, 1, 0, 6, 0, 1])


class CaseFilesTest(unittest.TestCase):
    CASES = ROOT / "tests" / "cases"

    def test_cases_pass(self):
        for folder in sorted(p for p in self.CASES.iterdir() if p.is_dir()):
            self.assertEqual(check_case(folder), [], folder.name)

    def test_cases_up_to_date(self):
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_cases.py"), "--output", scratch],
                           check=True, capture_output=True)
            for path in sorted(self.CASES.glob("*/*.hex")):
                fresh = Path(scratch) / path.parent.name / path.name
                self.assertEqual(path.read_text(), fresh.read_text(), str(path.relative_to(ROOT)))

    def planted(self, name, line):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch) / "mixed"
            shutil.copytree(self.CASES / "mixed", folder)
            lines = (folder / name).read_text().splitlines()
            lines[line] = f"{int(lines[line], 16) ^ 0x10:02x}"
            (folder / name).write_text("\n".join(lines) + "\n")
            return check_case(folder)

    def test_planted_substream_byte_fails(self):
        faults = self.planted("sub_2.hex", 100)
        self.assertTrue(any(f.startswith("sub_2.hex: differs") for f in faults), faults)
        self.assertTrue(any(f.startswith("sub_2.hex: bin") or "decoder" in f for f in faults), faults)

    def test_planted_header_byte_fails(self):
        faults = self.planted("hdr.hex", 290)
        self.assertTrue(any(f.startswith("hdr.hex") for f in faults), faults)


if __name__ == "__main__":
    unittest.main()
