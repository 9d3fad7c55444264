"""Tests of the reference model: code distance, repair words, fuse stream."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import sram_model as model


def sec_ded_faults(rows):
    """Reasons why parity rows do not give a SEC-DED code, empty when they do."""
    columns = [sum(((rows[i] >> bit) & 1) << i for i in range(7)) for bit in range(32)]
    columns += [1 << i for i in range(7)]
    faults = []
    if len(set(columns)) != len(columns):
        faults.append("two columns are equal")
    if any(bin(column).count("1") % 2 == 0 for column in columns):
        faults.append("a column has even weight")
    return faults


class CodeTest(unittest.TestCase):

    def test_columns_give_sec_ded(self):
        self.assertEqual(sec_ded_faults(model.ROWS), [])

    def test_distance_check_fails_on_equal_columns(self):
        # data bit 1 made equal to data bit 0
        rows = list(model.ROWS)
        for i in range(7):
            bit0 = rows[i] & 1
            rows[i] = (rows[i] & ~2) | (bit0 << 1)
        self.assertIn("two columns are equal", sec_ded_faults(rows))

    def test_zero_word_is_uncorrectable(self):
        self.assertEqual(model.decode(0)[2], "uncorrectable")

    def test_examples_of_the_specification(self):
        self.assertEqual(model.encode(0x00000000), 0x0F)
        self.assertEqual(model.encode(0xFFFFFFFF), 0x0C)

    def test_single_errors_corrected_double_detected(self):
        generator = random.Random(7)
        for _ in range(40):
            data = generator.getrandbits(32)
            word = model.codeword(data)
            for first in range(39):
                corrected, _, status = model.decode(word ^ (1 << first))
                self.assertEqual((corrected, status), (data, "corrected"))
                for second in range(first + 1, 39):
                    status = model.decode(word ^ (1 << first) ^ (1 << second))[2]
                    self.assertEqual(status, "uncorrectable")

    def test_poisoned_merge_stays_uncorrectable(self):
        memory = model.Memory()
        memory.write(0x400, 0x12345678)
        memory.inject(0x400, 0b11)
        memory.write(0x401, 0xAB00, size=0)
        self.assertEqual(memory.read(0x400)[0], "ERROR")


class RepairTest(unittest.TestCase):

    def test_march_finds_stuck_columns(self):
        fail_map = model.run_march({5: 0, 33: 1})
        self.assertEqual(fail_map, (1 << 5) | (1 << 33))

    def test_march_c_minus_length(self):
        self.assertEqual(len(model.march_operations()), 10 * model.WORDS)

    def test_repair_words_have_even_parity(self):
        for fail_map in (0, 1 << 5, (1 << 5) | (1 << 38), 1 << 39, (1 << 2) | (1 << 40)):
            word, _, _ = model.repair_word(fail_map)
            self.assertTrue(model.check_repair_word(word))

    def test_three_columns_are_not_repairable(self):
        word, repairable, _ = model.repair_word(0b111)
        self.assertFalse(repairable)
        self.assertEqual(word & 0x3F, 0)
        self.assertEqual((word >> 8) & 0x3F, 1)

    def test_fuse_stream_outcomes(self):
        words = [model.repair_word(1 << bank)[0] for bank in range(model.NUM_BANKS)]
        loaded, outcome = model.load_fuses(model.fuse_stream(words))
        self.assertEqual((loaded, outcome), (words, "done"))
        bad = model.fuse_stream(words)
        bad[3] ^= 0x80
        loaded, outcome = model.load_fuses(bad)
        self.assertEqual(outcome, "bad_parity")
        self.assertEqual(loaded[2:], [0] * (model.NUM_BANKS - 2))
        self.assertEqual(model.load_fuses([0x5A00])[1], "bad_header")
        gaps = [0, 0, model.FUSE_WAIT_CYCLES]
        self.assertEqual(model.load_fuses(model.fuse_stream(words), gaps=gaps)[1], "timeout")


if __name__ == "__main__":
    unittest.main()
