import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CHECKS = ("unconstrained_endpoints 0\nunrouted_nets 0\nunconnected_supplies 0\nillegal_macros 0\n")
MARKER = ("violation type: Short\n"
          "    srcs: net12 net40\n"
          "    bbox = ( 10.1, 20.2 ) - ( 10.3, 20.4 ) on Layer M2\n")


def make_level(folder, end_cap, reports):
    build = Path(folder) / "build"
    (build / "reports").mkdir(parents=True)
    (build / "logs").mkdir()
    (build / "logs" / "9_final.log").write_text("")
    (build / "reports" / "9_final_checks.txt").write_text(CHECKS)
    (build / "reports" / "9_final.txt").write_text("slow max: worst 1.0 ps, total 0.0 ps\n")
    for name, text in reports.items():
        (build / "reports" / name).write_text(text)
    settings = Path(folder) / "route.tcl"
    settings.write_text(f"set rail_end_cap {end_cap}\n")
    pending = Path(folder) / "pending"
    pending.write_text("")
    return build, settings, pending


def run(end_cap, reports):
    with tempfile.TemporaryDirectory() as folder:
        build, settings, pending = make_level(folder, end_cap, reports)
        done = subprocess.run([sys.executable, str(ROOT / "flow" / "check_layout.py"), "hpr_top",
                               "--build", str(build), "--pending", str(pending), "--route-settings", str(settings)],
                              capture_output=True, text=True, check=False)
    return done.returncode, done.stdout + done.stderr


class CheckLayoutTest(unittest.TestCase):
    def test_clean_final_route_passes(self):
        code, output = run("0.010", {"8_route_drc.rpt": "", "8_repair_drc.rpt": "", "9_final_route_drc.rpt": ""})
        self.assertEqual(code, 0, output)
        self.assertIn("router DRC 0", output)

    def test_marker_of_the_final_route_fails(self):
        code, output = run("0.010", {"8_route_drc.rpt": "", "8_repair_drc.rpt": "", "9_final_route_drc.rpt": MARKER})
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL router DRC violations: 1", output)

    def test_missing_final_route_fails_with_end_caps(self):
        code, output = run("0.010", {"8_route_drc.rpt": "", "8_repair_drc.rpt": ""})
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL 9_final_route_drc.rpt: not written", output)

    def test_no_final_route_without_end_caps(self):
        code, output = run("0", {"8_route_drc.rpt": "", "8_repair_drc.rpt": ""})
        self.assertEqual(code, 0, output)

    def test_marker_of_the_routed_repair_fails(self):
        code, output = run("0", {"8_route_drc.rpt": "", "8_repair_drc.rpt": MARKER})
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL router DRC violations: 1", output)

    def test_missing_setting_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            build, settings, pending = make_level(folder, "0", {"8_route_drc.rpt": "", "8_repair_drc.rpt": ""})
            settings.write_text("set other 1\n")
            done = subprocess.run([sys.executable, str(ROOT / "flow" / "check_layout.py"), "hpr_top",
                                   "--build", str(build), "--pending", str(pending), "--route-settings", str(settings)],
                                  capture_output=True, text=True, check=False)
        self.assertEqual(done.returncode, 1, done.stdout)
        self.assertIn("rail_end_cap: not set", done.stdout)


if __name__ == "__main__":
    unittest.main()
