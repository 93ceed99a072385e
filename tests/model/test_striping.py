# Port striping and merging tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import brubru_model as model

PAIR_SLOTS = 47
SINGLE_SLOTS = 23


def offered_words(generator, slots, idle_share):
    return [None if generator.random() < idle_share else generator.getrandbits(64)
            for _ in range(slots)]


def encode_lane(blocks):
    return [model.encode_block(block) for block in blocks]


class BondedTest(unittest.TestCase):
    def setUp(self):
        self.generator = random.Random(5)

    def test_round_trip_with_idle_gaps(self):
        for idle_share in (0.0, 0.3, 0.9, 1.0):
            slots = offered_words(self.generator, 6 * PAIR_SLOTS, idle_share)
            lane_a, lane_b = model.stripe_bonded(slots)
            words, dropped = model.receive_port(encode_lane(lane_a), encode_lane(lane_b))
            self.assertEqual(dropped, 0)
            self.assertEqual(words, [word for word in slots if word is not None])
            print(f"  idle share {idle_share}: {len(words)} words in 6 block pairs")

    def test_capacity_is_47_words(self):
        slots = offered_words(self.generator, PAIR_SLOTS, 0.0)
        lane_a, lane_b = model.stripe_bonded(slots)
        self.assertEqual(len(model.merge_bonded(lane_a, lane_b)), 47)

    def test_split_word_in_e23(self):
        slots = [None] * (PAIR_SLOTS - 1) + [0x8877665544332211]
        lane_a, lane_b = model.stripe_bonded(slots)
        self.assertEqual(lane_a[0][23], (model.TAG_DATA, 0x44332211))
        self.assertEqual(lane_b[0][23], (model.TAG_DATA, 0x88776655))
        self.assertEqual(model.data_byte(model.encode_block(lane_a[0])[23][1], 3), 0x44)

    def test_lane_reversal(self):
        slots = offered_words(self.generator, 3 * PAIR_SLOTS, 0.2)
        lane_a, lane_b = model.stripe_bonded(slots)
        words, _ = model.receive_port(encode_lane(lane_b), encode_lane(lane_a), reversed_lanes=True)
        self.assertEqual(words, [word for word in slots if word is not None])

    def test_uncorrectable_pair_is_dropped_whole(self):
        slots = offered_words(self.generator, 4 * PAIR_SLOTS, 0.1)
        lane_a, lane_b = model.stripe_bonded(slots)
        lane_a = encode_lane(lane_a)
        lane_b = encode_lane(lane_b)

        # Equal errors at two places give S0 = 0, which no single error has
        lane_b[2] = model.apply_error(lane_b[2], 1, 5, 0x33)
        lane_b[2] = model.apply_error(lane_b[2], 1, 60, 0x33)
        words, dropped = model.receive_port(lane_a, lane_b)
        self.assertEqual(dropped, 1)
        expected = [word for word in slots[:2 * PAIR_SLOTS] + slots[3 * PAIR_SLOTS:]
                    if word is not None]
        self.assertEqual(words, expected)

    def test_slot_count_is_checked(self):
        with self.assertRaises(ValueError):
            model.stripe_bonded([None] * 46)


class SingleLaneTest(unittest.TestCase):
    def test_round_trip_with_idle_gaps(self):
        generator = random.Random(6)
        slots = offered_words(generator, 5 * SINGLE_SLOTS, 0.4)
        blocks = encode_lane(model.stripe_single(slots))
        for block in blocks:
            self.assertEqual(block[23][0], model.TAG_CONTROL)
            self.assertEqual(model.decode_block(block)[1], ["clean", "clean"])
        self.assertEqual(model.merge_single(blocks), [word for word in slots if word is not None])

    def test_capacity_is_23_words(self):
        slots = list(range(1, SINGLE_SLOTS + 1))
        self.assertEqual(model.merge_single(model.stripe_single(slots)), slots)


if __name__ == "__main__":
    unittest.main(verbosity=2)
