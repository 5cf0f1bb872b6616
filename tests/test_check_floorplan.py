import re
import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"

# every case is a small level without its full set of SRAMs, so the macro count always fails
EXPECTED = {
    "utilization": {"keepout", "macros", "orientation"},
    "crowded": {"utilization", "keepout", "macros", "orientation"},
    "halo": {"utilization", "keepout", "macros"},
    "pins": {"utilization", "pins", "macros"},
    "orientation": {"utilization", "macros", "orientation"},
    "layers": {"utilization", "macros", "layers"},
    "flops": {"utilization", "macros", "scanflops"},
    "chains": {"utilization", "macros", "chains"},
}
EXPECTED_TOP = {
    "top": {"macros"},
    "channel": {"macros", "slices"},
}


def run(case, level="hpr_slice", pending=None, slice_lef="slice.lef"):
    arguments = ["--def", str(CASES / f"{case}.def")]
    if pending:
        arguments += ["--pending", str(CASES / pending)]
    if level == "hpr_top":
        arguments += ["--settings", str(CASES / "settings_top.tcl"), "--lef", str(CASES / slice_lef)]
    else:
        arguments += ["--settings", str(CASES / "settings.tcl")]
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), level, *arguments],
                          capture_output=True, text=True, check=False)
    return done.returncode, done.stdout + done.stderr


class CheckFloorplanTest(unittest.TestCase):
    def test_each_case_fails_exactly_its_rules(self):
        for case, failing in EXPECTED.items():
            with self.subTest(case=case):
                code, output = run(case)
                self.assertEqual(code, 1, output)
                self.assertEqual(set(re.findall(r"^FAIL (\w+)", output, re.M)), failing, output)
                self.assertIn("FLOORPLAN FAIL", output)

    def test_top_cases_fail_exactly_their_rules(self):
        for case, failing in EXPECTED_TOP.items():
            with self.subTest(case=case):
                code, output = run(case, "hpr_top")
                self.assertEqual(code, 1, output)
                self.assertEqual(set(re.findall(r"^FAIL (\w+)", output, re.M)), failing, output)
                self.assertRegex(output, r"(?m)^PASS chains +36 chains")

    def test_slice_pin_away_from_the_spine_fails(self):
        code, output = run("top", "hpr_top", slice_lef="slice_links.lef")
        self.assertEqual(code, 1, output)
        self.assertEqual(set(re.findall(r"^FAIL (\w+)", output, re.M)), {"macros", "links"}, output)
        self.assertRegex(output, r"(?m)^FAIL links .*u_slice0/lookup_valid faces N, not E")

    def test_pending_rows_keep_misses_open(self):
        code, output = run("halo", pending="pending_open")
        self.assertEqual(code, 0, output)
        self.assertEqual(set(re.findall(r"^OPEN (\w+)", output, re.M)), EXPECTED["halo"], output)
        self.assertIn("FLOORPLAN OPEN", output)

    def test_pending_row_of_a_passing_rule_fails(self):
        code, output = run("halo", pending="pending_stale")
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"(?m)^FAIL pins .*still lists it")

    def test_unknown_statement_fails_with_its_line(self):
        code, output = run("syntax")
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"FAIL parse .*syntax\.def:10: unknown component group \+ PLACD")
        self.assertNotRegex(output, r"(?m)^PASS")


if __name__ == "__main__":
    unittest.main()
