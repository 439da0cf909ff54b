import tempfile
import unittest
from pathlib import Path

from support import load_tests_for

import make_cases

CASES = Path(__file__).resolve().parents[1] / "cases" / "pages"


def load_tests(loader, tests, pattern):
    return load_tests_for(tests)


class CommittedCases(unittest.TestCase):
    def test_cases_match_their_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            fresh = Path(folder)
            make_cases.main(fresh)
            names = sorted(path.name for path in fresh.iterdir())
            self.assertEqual(names, sorted(path.name for path in CASES.iterdir()))
            for name in names:
                with self.subTest(name=name):
                    self.assertEqual((fresh / name).read_text(), (CASES / name).read_text())


if __name__ == "__main__":
    unittest.main()
