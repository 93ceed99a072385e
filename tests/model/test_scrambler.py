# Scrambler tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import brubru_model as model


class ScramblerTest(unittest.TestCase):
    def test_first_outputs(self):
        # The first 23 outputs are the start state; the 24th is the XOR of six ones
        keystream = model.Scrambler().keystream(64)
        self.assertEqual(keystream & model.LFSR_MASK, model.LFSR_MASK)
        self.assertEqual((keystream >> 23) & 1, 0)

    def test_period(self):
        scrambler = model.Scrambler()
        steps = 0
        while True:
            scrambler.step()
            steps += 1
            if scrambler.state == model.LFSR_START or scrambler.state == 0:
                break
            if steps % (1 << 21) == 0:
                print(f"  {steps} steps")
        print(f"  state returned after {steps} steps")
        self.assertNotEqual(scrambler.state, 0)
        self.assertEqual(steps, model.LFSR_PERIOD)

    def test_descrambling_restores_data(self):
        generator = random.Random(2)
        seed = generator.randrange(1, model.LFSR_PERIOD + 1)
        transmit = model.Scrambler(seed)
        receive = model.Scrambler(seed)
        for _ in range(100):
            data = generator.getrandbits(64)
            self.assertEqual(receive.scramble(transmit.scramble(data)), data)
        self.assertEqual(transmit.state, receive.state)

    def test_entry_advances_64_steps(self):
        by_entry = model.Scrambler(0x123456)
        by_bit = model.Scrambler(0x123456)
        by_entry.keystream(64)
        for _ in range(64):
            by_bit.step()
        self.assertEqual(by_entry.state, by_bit.state)


if __name__ == "__main__":
    unittest.main(verbosity=2)
