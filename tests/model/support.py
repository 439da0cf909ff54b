import atexit
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

_results = []


def _summary():
    if not _results:
        print("0 passed, 0 failed: no test ran", file=sys.stderr)
        return
    result = _results[0]
    # a failing subtest is reported once per subtest, so failures are counted by test
    failing = {getattr(test, "test_case", test).id() for test, _ in result.failures + result.errors}
    failed = len(failing) + len(result.unexpectedSuccesses)
    skipped = len(result.skipped)
    passed = result.testsRun - failed - skipped
    line = f"{passed} passed, {failed} failed"
    if skipped:
        line += f", {skipped} skipped"
    print(line, file=sys.stderr)


class CountingSuite(unittest.TestSuite):
    # every module returns one of these, so that the closing count covers the whole run
    def run(self, result, debug=False):
        if not _results:
            _results.append(result)
            atexit.register(_summary)
        return super().run(result, debug)


def load_tests_for(module_tests):
    return CountingSuite(module_tests)
