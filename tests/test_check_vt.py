import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "vt"


def run(case):
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_vt.py"), str(CASES / f"{case}.def")],
                          capture_output=True, text=True, check=False)
    return done.returncode, done.stdout + done.stderr


class CheckVtTest(unittest.TestCase):
    def test_share_at_the_limit_passes(self):
        code, output = run("share")
        self.assertEqual(code, 0, output)
        self.assertIn("4 cells counted, 2 taps, fill and decap and 0 macros left out", output)
        self.assertIn("VT PASS: SLVT is 25.0% of the cells", output)

    def test_share_over_the_limit_fails(self):
        code, output = run("over")
        self.assertEqual(code, 1, output)
        self.assertIn("VT FAIL: SLVT is 50.0% of the cells, over 25%", output)

    def test_unread_component_fails_with_its_line(self):
        code, output = run("syntax")
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"VT FAIL: .*syntax\.def:10: unread component")

    def test_count_that_disagrees_fails(self):
        code, output = run("count")
        self.assertEqual(code, 1, output)
        self.assertIn("COMPONENTS declares 7 and holds 6", output)

    def test_unknown_master_fails(self):
        code, output = run("master")
        self.assertEqual(code, 1, output)
        self.assertIn("INVx1_ASAP7_75t_XL", output)

    def test_missing_file_fails(self):
        code, output = run("absent")
        self.assertEqual(code, 1, output)
        self.assertIn("VT FAIL", output)


if __name__ == "__main__":
    unittest.main()
