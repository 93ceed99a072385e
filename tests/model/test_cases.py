# Committed case files against their generator

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class CaseFileTest(unittest.TestCase):
    def test_case_files_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--output", folder],
                           check=True, stdout=subprocess.DEVNULL)
            generated = sorted(Path(folder).glob("*.txt"))
            self.assertTrue(generated)
            for path in generated:
                committed = ROOT / "tests" / "cases" / path.name
                self.assertTrue(committed.exists(), f"{committed} is missing; run make cases")
                self.assertEqual(path.read_text(), committed.read_text(),
                                 f"{committed.name} differs from its generator; run make cases")
            print(f"  {len(generated)} case files match model/gen_cases.py")


if __name__ == "__main__":
    unittest.main(verbosity=2)
