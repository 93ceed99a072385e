# Aligner block lock tests

import itertools
import random
import sys
import unittest
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import brubru_model as model

RATES = (model.GEN3, model.GEN2)
POLARITIES = (False, True)
SHIFTS = range(1, 25)
SHIFT_TRIALS = 1000
ALIGN_TRIALS = 16
STREAM_BLOCKS = 800


def polarity_name(inverted):
    return "inverted" if inverted else "normal"


def payload_block(generator, rate):
    return [(generator.choice((model.TAG_DATA, model.TAG_CONTROL)), generator.getrandbits(64))
            for _ in range(model.entries_per_block(rate))]


def line_bits(blocks, rate, inverted):
    bits = model.frame([entry for block in blocks for entry in block], rate)
    return [1 - bit for bit in bits] if inverted else bits


def training_blocks(rate, count):
    sets = ("SYNC", "SLOS1", "SLOS1", "SLOS1")
    return [model.ordered_set_block(sets[number % 4], rate) for number in range(count)]


def payload_blocks(generator, rate, count, sync_every=4):
    return [model.ordered_set_block("SYNC", rate)
            if sync_every and number % sync_every == 0 else payload_block(generator, rate)
            for number in range(count)]


class SyncBlockTest(unittest.TestCase):
    def setUp(self):
        self.generator = random.Random(11)

    def damaged_sync(self, rate, errors):
        block = model.ordered_set_block("SYNC", rate)
        for entry, byte in errors:
            tag, data = block[entry]
            block[entry] = (tag, data ^ (self.generator.randrange(1, 256) << (8 * byte)))
        return block

    def test_true_sync_survives_two_byte_errors(self):
        for rate in RATES:
            size = model.entries_per_block(rate)
            positions = [(entry, byte) for entry in range(size) for byte in range(8)
                         if entry or byte > 1]
            cases = 0
            for count in (0, 1, 2):
                for errors in itertools.combinations(positions, count):
                    block = self.damaged_sync(rate, errors)
                    for inverted in POLARITIES:
                        bits = line_bits([block], rate, inverted)
                        self.assertIs(model.sync_block(bits, rate), inverted,
                                      f"Gen {rate}, {polarity_name(inverted)}, errors {errors}")
                        cases += 1
            print(f"  Gen {rate}: {cases} SYNC blocks with up to two byte errors accepted")

    def test_damaged_sync_is_rejected(self):
        for rate in RATES:
            last = model.entries_per_block(rate) - 1
            damaged = [self.damaged_sync(rate, [(0, 0)]),
                       self.damaged_sync(rate, [(0, 1)]),
                       self.damaged_sync(rate, [(last, 2), (last, 3), (last, 4)])]
            for entry in range(last + 1):
                block = model.ordered_set_block("SYNC", rate)
                block[entry] = (model.TAG_DATA, block[entry][1])
                damaged.append(block)
            for block, inverted in itertools.product(damaged, POLARITIES):
                bits = line_bits([block], rate, inverted)
                self.assertIsNone(model.sync_block(bits, rate), f"Gen {rate}, {block}")
            print(f"  Gen {rate}: {len(damaged) * 2} damaged SYNC blocks rejected")

    def test_other_ordered_sets_are_rejected(self):
        for rate, inverted in itertools.product(RATES, POLARITIES):
            for name in model.OS_CODES:
                if name == "SYNC":
                    continue
                bits = line_bits([model.ordered_set_block(name, rate, lane=1)], rate, inverted)
                self.assertIsNone(model.sync_block(bits, rate), f"Gen {rate}, {name}")


class ShiftedCandidateTest(unittest.TestCase):
    def test_shifted_candidates_after_payload_are_rejected(self):
        generator = random.Random(12)
        misses = []
        for rate, inverted in itertools.product(RATES, POLARITIES):
            size = model.block_bits(rate)
            sync_start = 2 * size
            accepted = Counter()
            candidates = 0
            for _ in range(SHIFT_TRIALS):
                blocks = [payload_block(generator, rate), payload_block(generator, rate),
                          model.ordered_set_block("SYNC", rate),
                          payload_block(generator, rate), payload_block(generator, rate)]
                bits = line_bits(blocks, rate, inverted)
                self.assertIs(model.sync_block(bits[sync_start:sync_start + size], rate), inverted)

                # Try every early and late candidate around the SYNC
                for shift, sign in itertools.product(SHIFTS, (-1, 1)):
                    start = sync_start + sign * shift
                    if model.sync_block(bits[start:start + size], rate) is not None:
                        accepted[sign, shift] += 1
                    candidates += 1

            label = f"Gen {rate}, {polarity_name(inverted)}"
            print(f"  {label}: {sum(accepted.values())} of {candidates} shifted candidates"
                  " accepted")
            if accepted:
                shifts = ", ".join(f"{shift} bits {'early' if sign < 0 else 'late'} ({count})"
                                   for (sign, shift), count in sorted(accepted.items()))
                misses.append(f"{label}: {shifts}")
        self.assertFalse(misses, "\n".join(misses))


class AlignerTest(unittest.TestCase):
    def check_lock(self, name, blocks, rate, generator):
        size = model.block_bits(rate)
        for inverted in POLARITIES:
            stream = line_bits(blocks, rate, inverted)
            longest = 0
            for _ in range(ALIGN_TRIALS):
                skipped = generator.randrange(4 * size)
                result = model.align(stream[skipped:], rate)
                self.assertIsNotNone(result, f"{name}, Gen {rate}: no lock after {skipped} bits")
                offset, lock_inverted, used = result
                label = f"{name}, Gen {rate}, {polarity_name(inverted)}, {skipped} bits skipped"
                self.assertEqual(offset, -skipped % size, label)
                self.assertEqual((used - size + skipped) // size % 4, 0, label)
                self.assertIs(lock_inverted, inverted, label)
                longest = max(longest, used)
            print(f"  {name}, Gen {rate}, {polarity_name(inverted)}: locked in {ALIGN_TRIALS} "
                  f"starts, at most {longest // size} blocks")

    def test_lock_on_training(self):
        generator = random.Random(13)
        for rate in RATES:
            self.check_lock("training", training_blocks(rate, STREAM_BLOCKS), rate, generator)

    def test_lock_on_payload_with_sync(self):
        generator = random.Random(14)
        for rate in RATES:
            blocks = payload_blocks(generator, rate, STREAM_BLOCKS)
            self.check_lock("payload", blocks, rate, generator)

    def test_no_lock_without_sync(self):
        generator = random.Random(15)
        for rate in RATES:
            blocks = payload_blocks(generator, rate, STREAM_BLOCKS, sync_every=0)
            self.assertIsNone(model.align(line_bits(blocks, rate, False), rate))
            print(f"  Gen {rate}: no lock in {STREAM_BLOCKS} payload blocks without a SYNC")


if __name__ == "__main__":
    unittest.main(verbosity=2)
