# FEC code tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import brubru_model as model


def random_block(generator):
    entries = []
    for _ in range(model.BLOCK_ENTRIES):
        tag = generator.choice((model.TAG_DATA, model.TAG_CONTROL))
        entries.append((tag, generator.getrandbits(64)))
    return entries


def double_error_syndromes(first, second, value_first, value_second):
    s0 = value_first ^ value_second
    s1 = (model.gf_mul(value_first, model.alpha_power(98 - first))
          ^ model.gf_mul(value_second, model.alpha_power(98 - second)))
    return s0, s1


class FieldTest(unittest.TestCase):
    def test_alpha_generates_the_field(self):
        self.assertEqual(sorted(model.EXP[:255]), list(range(1, 256)))
        self.assertEqual(model.EXP[8], 0x1D)
        for value in range(1, 256):
            self.assertEqual(model.gf_mul(value, model.gf_div(1, value)), 1)


class CodeTest(unittest.TestCase):
    def setUp(self):
        self.generator = random.Random(1)

    def test_encode_then_decode_is_identity(self):
        for _ in range(200):
            block = model.encode_block(random_block(self.generator))
            for index in (0, 1):
                self.assertEqual(model.syndromes(model.codeword(block, index)), (0, 0))
            corrected, statuses = model.decode_block(block)
            self.assertEqual(statuses, ["clean", "clean"])
            self.assertEqual(corrected, block)
        print("  200 random blocks encode and decode clean")

    def test_idle_block_is_clean(self):
        block = model.encode_block([model.idle_entry()] * model.BLOCK_ENTRIES)
        self.assertEqual(block[:23], [model.idle_entry()] * 23)
        self.assertEqual(model.decode_block(block)[1], ["clean", "clean"])

    def test_every_single_error_is_corrected(self):
        block = model.encode_block(random_block(self.generator))
        checked = 0
        for index in (0, 1):
            values = model.codeword(block, index)
            for position in range(model.CODEWORD_BYTES):
                for error in range(1, 256):
                    damaged = list(values)
                    damaged[position] ^= error
                    self.assertEqual(model.decode_codeword(damaged), ("corrected", position, error))
                    checked += 1
        print(f"  {checked} single byte errors located and corrected")

        # Correct whole blocks, tag bytes and parity included
        for index in (0, 1):
            for position in range(model.CODEWORD_BYTES):
                error = self.generator.randrange(1, 256)
                damaged = model.apply_error(block, index, position, error)
                corrected, statuses = model.decode_block(damaged)
                self.assertEqual(corrected, block)
                self.assertEqual(statuses[index], "corrected")
                self.assertEqual(statuses[1 - index], "clean")

    def test_one_error_in_each_codeword(self):
        block = model.encode_block(random_block(self.generator))
        damaged = model.apply_error(block, 0, 10, 0x5A)
        damaged = model.apply_error(damaged, 1, 97, 0x03)
        corrected, statuses = model.decode_block(damaged)
        self.assertEqual(statuses, ["corrected", "corrected"])
        self.assertEqual(corrected, block)

    def test_double_error_rate_over_all_values(self):
        # Two distinct error positions map the 255 x 255 value pairs one to one onto
        # the syndrome pairs that are not single errors at those positions, so
        # exactly 97 x 255 of them look like a single error elsewhere.
        expected = 97 * 255
        for first, second in ((0, 1), (3, 96), (40, 98)):
            miscorrected = 0
            for value_first in range(1, 256):
                for value_second in range(1, 256):
                    status, position, _ = model.locate(*double_error_syndromes(
                        first, second, value_first, value_second))
                    self.assertNotEqual(status, "clean")
                    if status == "corrected":
                        self.assertNotIn(position, (first, second))
                        miscorrected += 1
            self.assertEqual(miscorrected, expected)
        print(f"  double errors miscorrected {expected} of 65025 (97/255 = {97 / 255:.4f}),"
              f" flagged {65025 - expected}")

    def test_double_error_rate_on_blocks(self):
        samples = 3000
        miscorrected = 0
        for _ in range(samples):
            block = model.encode_block(random_block(self.generator))
            index = self.generator.randrange(2)
            first, second = self.generator.sample(range(model.CODEWORD_BYTES), 2)
            damaged = model.apply_error(block, index, first, self.generator.randrange(1, 256))
            damaged = model.apply_error(damaged, index, second, self.generator.randrange(1, 256))
            _, statuses = model.decode_block(damaged)
            self.assertEqual(statuses[1 - index], "clean")
            self.assertNotEqual(statuses[index], "clean")
            miscorrected += statuses[index] == "corrected"
        rate = miscorrected / samples
        expected = 97 / 255
        margin = 5 * (expected * (1 - expected) / samples) ** 0.5
        print(f"  {samples} double errors in blocks: miscorrected {rate:.4f},"
              f" field predicts {expected:.4f}")
        self.assertLess(abs(rate - expected), margin)

    def test_block_size_is_checked(self):
        with self.assertRaises(ValueError):
            model.encode_block([model.idle_entry()] * 23)


if __name__ == "__main__":
    unittest.main(verbosity=2)
