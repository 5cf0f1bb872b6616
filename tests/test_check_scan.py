import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan"


def run(*arguments):
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_scan.py"), *map(str, arguments)],
                          capture_output=True, text=True, check=False)
    return done.returncode, done.stdout + done.stderr


class CheckScanTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.out = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def expect(self, netlist="slice.v"):
        return run("expect", "hpr_slice", "--netlist", CASES / netlist, "--flow-log", CASES / "slice_flow.log",
                   "--out", self.out)

    def judge(self, log):
        code, output = self.expect()
        self.assertEqual(code, 0, output)
        return run("judge", "--expected", self.out / "expected.txt", "--log", CASES / f"run_{log}.log")

    def test_expected_chains_follow_the_flow(self):
        code, output = self.expect()
        self.assertEqual(code, 0, output)
        self.assertEqual((self.out / "expected.txt").read_text().split("\n")[3], "3 4 0")
        self.assertEqual((self.out / "plusargs.f").read_text(), "+cycles=104\n")

    def test_netlist_that_disagrees_with_the_flow_fails(self):
        code, output = self.expect("slice_short.v")
        self.assertEqual(code, 1, output)
        self.assertIn("the flow stitched 25 flops and", output)

    def test_matching_run_passes(self):
        code, output = self.judge("pass")
        self.assertEqual(code, 0, output)
        self.assertIn("SCAN PASS: 8 chains of 3 to 4 flops shift, 7 of them inverted", output)

    def test_wrong_inversion_fails(self):
        code, output = self.judge("inverted")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL chain 3: 4 flops inverted, the flow gives 4 plain", output)

    def test_wrong_length_fails(self):
        code, output = self.judge("length")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL chain 5: 4 flops plain, the flow gives 3 inverted", output)

    def test_broken_chain_fails(self):
        code, output = self.judge("broken")
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL chain 6: scan_out stays unknown", output)
        self.assertIn("FAIL the simulator ends with exit 1", output)

    def test_cut_run_fails(self):
        code, output = self.judge("cut")
        self.assertEqual(code, 1, output)
        self.assertIn("did not finish", output)

    def test_unread_line_fails(self):
        code, output = self.judge("syntax")
        self.assertEqual(code, 1, output)
        self.assertIn("run_syntax.log:3: unread line", output)

    def test_missing_log_fails(self):
        code, output = self.judge("absent")
        self.assertEqual(code, 1, output)
        self.assertIn("SCAN FAIL", output)


if __name__ == "__main__":
    unittest.main()
