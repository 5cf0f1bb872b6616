import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import drc_tiles  # noqa: E402

DECK = """<?xml version="1.0" encoding="utf-8"?>
<klayout-macro>
 <text>
tiles(1000.um)
tile_borders(1.um)
deep
threads(8)
verbose(true)
m1 = input(19, 0)
m1.space(25.nm).polygons.not_interacting(m1.edges.with_length(36.nm..100.mm)).output("  ", "M1.S.2 : when one edge is &gt; 36 nm")
</text>
</klayout-macro>
"""


def summary(tile, counts, examples=None, boxed=None):
    return {"tile": tile, "counts": counts, "examples": examples or {}, "boxed": boxed or {}}


class FlatDeckTest(unittest.TestCase):
    def write(self, text):
        folder = Path(tempfile.mkdtemp())
        (folder / "deck.lydrc").write_text(text)
        return folder / "deck.lydrc", folder / "deck.drc"

    def test_settings_are_left_out_and_entities_unescaped(self):
        source, target = self.write(DECK)
        drc_tiles.flat_deck(source, target)
        text = target.read_text()
        for line in ("tiles(1000.um)", "deep", "threads(8)", "verbose(true)", "tile_borders(1.um)"):
            self.assertIn("# " + line, text)
        self.assertIn("edge is > 36 nm", text)
        self.assertNotIn("&gt;", text)
        self.assertNotIn("<text>", text)

    def test_a_deck_without_its_settings_fails(self):
        source, target = self.write(DECK.replace("deep\n", ""))
        with self.assertRaises(SystemExit) as raised:
            drc_tiles.flat_deck(source, target)
        self.assertIn("has no line for deep", str(raised.exception))

    def test_a_file_without_text_fails(self):
        source, target = self.write("<klayout-macro></klayout-macro>")
        with self.assertRaises(SystemExit) as raised:
            drc_tiles.flat_deck(source, target)
        self.assertIn("no <text> section", str(raised.exception))


class TilesTest(unittest.TestCase):
    def test_tiles_cover_the_die(self):
        found = drc_tiles.tiles((0, 0, 100, 50), 40)
        self.assertEqual(len(found), 6)
        self.assertEqual(found[-1], (2, 1, 80, 40, 100, 50))

    def test_a_region_keeps_the_tiles_that_touch_it(self):
        found = drc_tiles.tiles((0, 0, 100, 50), 40, (45, 10, 46, 11))
        self.assertEqual([tile[:2] for tile in found], [(1, 0)])

    def test_a_marker_counts_in_one_tile(self):
        first, second = (0, 0, 0, 0, 40, 40), (1, 0, 40, 0, 80, 40)
        marker = (39.99, 5, 40.01, 6)
        self.assertEqual([drc_tiles.inside(marker, first, False, True), drc_tiles.inside(marker, second, True, True)],
                         [False, True])

    def test_the_die_edge_counts_on_the_last_tile(self):
        last = (1, 0, 40, 0, 80, 40)
        self.assertTrue(drc_tiles.inside((80, 10, 80, 11), last, True, True))
        self.assertFalse(drc_tiles.inside((80, 10, 80, 11), last, False, True))


class RulesTest(unittest.TestCase):
    def test_a_blank_category_takes_the_rule_of_its_description(self):
        self.assertEqual(drc_tiles.rule_name("  ", "M1.S.2 : Min. spacing"), "M1.S.2")
        self.assertEqual(drc_tiles.rule_name("LIG.S.4-5", "LISD.S.4-5 : Min. spacing"), "LIG.S.4-5")

    def test_a_name_run_together_with_its_description_is_cut(self):
        self.assertEqual(drc_tiles.rule_name("LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing", ""), "LIG.LISD.S.7")

    def test_the_stock_list_reads_names_and_skips_comments(self):
        folder = Path(tempfile.mkdtemp())
        (folder / "stock.txt").write_text("# note\nM1.S.2\nV0.S.1   seen in draws\n\n")
        self.assertEqual(drc_tiles.read_stock(folder / "stock.txt"), {"M1.S.2", "V0.S.1"})

    def test_an_empty_stock_list_fails(self):
        folder = Path(tempfile.mkdtemp())
        (folder / "stock.txt").write_text("# nothing\n")
        with self.assertRaises(SystemExit):
            drc_tiles.read_stock(folder / "stock.txt")

    def test_macro_sizes_come_from_the_lef(self):
        folder = Path(tempfile.mkdtemp())
        (folder / "m.lef").write_text("MACRO ram\n  CLASS BLOCK ;\n  SIZE 16.720 BY 84.000 ;\nEND ram\n")
        self.assertEqual(drc_tiles.macro_sizes([folder / "m.lef"]), {"ram": (16.72, 84.0)})

    def test_touching_a_footprint(self):
        self.assertTrue(drc_tiles.touches((181.464, 225.972, 181.501, 226.0), [(181.44, 205.2, 198.16, 289.2)]))
        self.assertFalse(drc_tiles.touches((180.0, 225.972, 181.4, 226.0), [(181.44, 205.2, 198.16, 289.2)]))


class JudgeTest(unittest.TestCase):
    STOCK = {"M1.S.2", "V0.S.1"}

    def test_stock_markers_pass(self):
        passed, lines = drc_tiles.judge([summary("tile_00_00", {"M1.S.2": 9}), summary("tile_00_01", {"V0.S.1": 1})], self.STOCK)
        self.assertTrue(passed, lines)
        self.assertIn("rule M1.S.2: 9 markers, stock; 0 more at black boxes, not judged", lines)

    def test_a_marker_of_another_rule_fails(self):
        passed, lines = drc_tiles.judge([summary("tile_00_00", {"M1.S.2": 9, "M7.W.1": 2}, {"M7.W.1": [(1, 2, 3, 4)]})],
                                        self.STOCK)
        self.assertFalse(passed)
        self.assertIn("failed: 2 markers of M7.W.1, for example at (1.000, 2.000, 3.000, 4.000)", lines)

    def test_another_rule_at_a_black_box_is_counted_apart(self):
        passed, lines = drc_tiles.judge([summary("tile_00_00", {"M1.S.2": 9}, boxed={"M4.S.2": 32})], self.STOCK)
        self.assertTrue(passed, lines)
        self.assertIn("rule M4.S.2: 0 markers, NOT ON THE STOCK LIST; 32 more at black boxes, not judged", lines)

    def test_a_tile_that_did_not_run_fails(self):
        passed, lines = drc_tiles.judge([summary("tile_00_00", {}), {"tile": "tile_00_01", "error": "timed out"}],
                                        self.STOCK)
        self.assertFalse(passed)
        self.assertIn("tile tile_00_01 did not run: timed out", lines)


if __name__ == "__main__":
    unittest.main()
