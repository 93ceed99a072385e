# Block framing and ordered set tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import brubru_model as model


def random_fec_blocks(generator, count):
    blocks = []
    for _ in range(count):
        block = [(generator.choice((model.TAG_DATA, model.TAG_CONTROL)), generator.getrandbits(64))
                 for _ in range(model.BLOCK_ENTRIES)]
        blocks.append(model.encode_block(block))
    return blocks


class BlockTest(unittest.TestCase):
    def test_gen3_bit_positions(self):
        entries = [(model.TAG_DATA, 1), (model.TAG_CONTROL, 1 << 63)]
        bits = model.frame(entries, model.GEN3)
        self.assertEqual(len(bits), 132)
        self.assertEqual(bits[0:4], [1, 0, 0, 1])
        self.assertEqual(bits[4], 1)
        self.assertEqual(sum(bits[5:68]), 0)
        self.assertEqual(bits[131], 1)
        self.assertEqual(sum(bits[68:131]), 0)

    def test_gen2_bit_positions(self):
        bits = model.frame([(model.TAG_CONTROL, 0b10)], model.GEN2)
        self.assertEqual(len(bits), 66)
        self.assertEqual(bits[0:2], [0, 1])
        self.assertEqual(bits[2:5], [0, 1, 0])

    def test_frame_round_trip(self):
        generator = random.Random(3)
        for rate in (model.GEN3, model.GEN2):
            entries = [(generator.choice((1, 2)), generator.getrandbits(64)) for _ in range(48)]
            words = model.to_words(model.frame(entries, rate))
            self.assertEqual(model.deframe(model.from_words(words), rate), entries)
            print(f"  Gen {rate}: 48 entries in {len(words)} words")

    def test_block_boundary_repeats_every_33_words(self):
        for rate, shift in ((model.GEN3, 4), (model.GEN2, 2)):
            entries = [(model.TAG_DATA, 0)] * model.entries_per_block(rate)
            block_bits = len(model.frame(entries, rate))
            offsets = [(block * block_bits) % 32 for block in range(64)]
            self.assertEqual(offsets[1], shift)
            period = next(block for block in range(1, 64) if offsets[block] == 0)
            self.assertEqual(period * block_bits, 33 * 32)

    def test_inverted_header_stays_valid(self):
        for rate in (model.GEN3, model.GEN2):
            bits = model.frame([(model.TAG_DATA, 0)] * model.entries_per_block(rate), rate)
            self.assertTrue(model.header_valid(bits, rate))
            self.assertTrue(model.header_valid([1 - bit for bit in bits], rate))
            self.assertFalse(model.header_valid([0] * len(bits), rate))


class OrderedSetTest(unittest.TestCase):
    def test_values(self):
        self.assertEqual(model.ordered_set("SYNC"), 0xE1E1E1E1E1E1E1E1)
        self.assertEqual(model.ordered_set("TS1", lane=1), 0x1E1E1E1E1E1E011E)
        self.assertEqual(model.ordered_set("SKIP_END", seed=0x7FFFFF), 0x7878787FFFFF7878)

    def test_recognition_survives_two_byte_errors(self):
        for name in model.OS_CODES:
            data = model.ordered_set(name, lane=1, seed=0x2A5A5A)
            self.assertEqual(model.recognize(data)[0], name)
            code_bytes = (0, 1, 5, 6, 7) if name == "SKIP_END" else (
                (0, 2, 3, 4, 5, 6, 7) if name in ("TS1", "TS2") else range(8))
            tolerated = len(code_bytes) - (4 if name == "SKIP_END" else 6)
            damaged = data
            for count, byte in enumerate(code_bytes):
                damaged ^= 0x01 << (8 * byte)
                expected = name if count < tolerated else None
                self.assertEqual(model.recognize(damaged)[0], expected, f"{name}, {count + 1} errors")
                if count == tolerated:
                    break

    def test_lane_and_seed_fields(self):
        self.assertEqual(model.recognize(model.ordered_set("TS2", lane=1)), ("TS2", 1))
        self.assertEqual(model.recognize(model.ordered_set("SKIP_END", seed=0x2345AB)),
                         ("SKIP_END", 0x2345AB))


class LaneStreamTest(unittest.TestCase):
    def setUp(self):
        self.blocks = random_fec_blocks(random.Random(4), 20)

    def test_round_trip_through_phy_words(self):
        for rate in (model.GEN3, model.GEN2):
            line = model.lane_transmit(self.blocks, rate)
            words = model.to_words(model.frame(line, rate))
            entries = model.deframe(model.from_words(words), rate)
            self.assertEqual(entries, line)
            received, mismatches = model.lane_receive(entries, rate)
            self.assertEqual(received, self.blocks)
            self.assertEqual(mismatches, 0)
            print(f"  Gen {rate}: 20 FEC blocks and 2 SKIP ordered sets in {len(words)} words")

    def test_retimer_resizes_skip_ordered_sets(self):
        for skip_blocks in (1, 3):
            line = model.lane_transmit(self.blocks, model.GEN3, skip_blocks=skip_blocks)
            received, _ = model.lane_receive(line, model.GEN3)
            self.assertEqual(received, self.blocks)

    def test_one_bad_seed_costs_nothing(self):
        line = model.lane_transmit(self.blocks, model.GEN2)
        second_skip_end = [index for index, (_, data) in enumerate(line)
                           if model.recognize(data)[0] == "SKIP_END"][1]
        tag, data = line[second_skip_end]
        line[second_skip_end] = (tag, data ^ (1 << 17))
        received, mismatches = model.lane_receive(line, model.GEN2)
        self.assertEqual(mismatches, 1)
        self.assertEqual(received, self.blocks)


if __name__ == "__main__":
    unittest.main(verbosity=2)
