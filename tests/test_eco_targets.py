import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run(top, inside, margin="5"):
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "top.tsv").write_text(top)
        (folder / "slice.tsv").write_text(inside)
        out = folder / "targets.tcl"
        done = subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_targets.py"),
                               "--top", str(folder / "top.tsv"), "--slice", str(folder / "slice.tsv"),
                               "--margin", margin, "--out", str(out)],
                              capture_output=True, text=True, check=False)
        text = out.read_text() if out.exists() else ""
    return done.returncode, done.stdout + done.stderr, text


TOP = "port_tx_ready\t-11.94\tu_slice2\nbuf_tx_ready\t-9.28\tu_slice0\nport_rx_valid\t12.00\tu_slice3\n"
SLICE = "port_tx_ready\t16.89\tport_tx_ready\nbuf_tx_ready\t1.26\tbuf_tx_ready\nport_rx_valid\t30.00\tport_rx_valid\n"


class EcoTargetsTest(unittest.TestCase):
    def test_ports_under_the_margin_are_raised_by_the_difference(self):
        code, output, text = run(TOP, SLICE)
        self.assertEqual(code, 0, output)
        self.assertIn("{port_tx_ready} 28.83", text)
        self.assertIn("{buf_tx_ready} 10.54", text)
        self.assertNotIn("port_rx_valid", text.split("set eco_input_targets")[1])
        self.assertIn("eco_targets: 2 ports", output)

    def test_a_port_missing_inside_the_slice_fails(self):
        code, output, text = run(TOP, "buf_tx_ready\t1.26\tbuf_tx_ready\n")
        self.assertEqual(code, 1, output)
        self.assertIn("port_tx_ready has a slack at the top but none inside the slice", output)
        self.assertEqual(text, "")

    def test_a_target_that_would_loosen_the_slice_fails(self):
        code, output, _ = run("buf_tx_ready\t2.00\tu_slice0\n", "buf_tx_ready\t1.00\tbuf_tx_ready\n")
        self.assertEqual(code, 1, output)
        self.assertIn("would loosen the slice", output)

    def test_an_unread_line_fails(self):
        code, output, _ = run("port_tx_ready -11.94\n", SLICE)
        self.assertEqual(code, 1, output)
        self.assertIn("not 'port, slack, where'", output)

    def test_an_empty_table_fails(self):
        code, output, _ = run("", SLICE)
        self.assertEqual(code, 1, output)
        self.assertIn("no port", output)


if __name__ == "__main__":
    unittest.main()
