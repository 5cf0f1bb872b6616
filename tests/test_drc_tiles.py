import json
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


def write_layout(path, shapes):
    """A GDS of one top cell with boxes (layer, datatype, x0, y0, x1, y1) in um."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    for layer, datatype, *box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(str(path))


# a die of 120 x 40 um in tiles of 20 um: an M1 box in the first tile, an
# n-well box (a latch-up layer) in the third, and boxes that span the die
# so that every run sees the same die
BASE = [(19, 0, 5, 5, 6, 6), (1, 0, 45, 5, 46, 6), (19, 0, 0, 0, 0.1, 0.1), (19, 0, 119.9, 39.9, 120, 40)]


class ReuseTest(unittest.TestCase):
    def digests(self, shapes, reach=None):
        folder = Path(tempfile.mkdtemp())
        write_layout(folder / "a.gds", shapes)
        found = drc_tiles.tiles((0, 0, 120, 40), 20)
        found_digests = drc_tiles.digests(str(folder / "a.gds"), [(tile, reach) for tile in found], 2.0,
                                          {tile: () for tile in found}, 2)
        return {tile: found_digests[(tile, reach)] for tile in found}, found

    def test_the_same_shapes_give_the_same_digests(self):
        first, found = self.digests(BASE)
        second, _ = self.digests(list(reversed(BASE)))
        self.assertEqual(first, second)

    def test_a_moved_shape_changes_its_tile_alone(self):
        first, found = self.digests(BASE)
        moved, _ = self.digests([(19, 0, 5, 5, 6, 6.02)] + BASE[1:])
        changed = [tile[:2] for tile in found if first[tile] != moved[tile]]
        self.assertEqual(changed, [(0, 0)])

    def test_a_latch_up_layer_counts_past_the_border_in_the_wider_cuts_alone(self):
        # an n-well box 21 um from the first tile lies within the latch-up
        # rule's widest cut of it, and outside the tile's first cut
        tile = drc_tiles.tiles((0, 0, 120, 40), 20)[0]
        first, _ = self.digests(BASE)
        well, _ = self.digests(BASE + [(1, 0, 41, 30, 42, 31)])
        self.assertEqual(first[tile], well[tile])
        first, _ = self.digests(BASE, reach=31.0)
        well, _ = self.digests(BASE + [(1, 0, 41, 30, 42, 31)], reach=31.0)
        metal, _ = self.digests(BASE + [(19, 0, 41, 30, 42, 31)], reach=31.0)
        self.assertNotEqual(first[tile], well[tile])
        self.assertEqual(first[tile], metal[tile])

    def earlier_run(self, shapes, deck="deck", narrower=None):
        folder = Path(tempfile.mkdtemp())
        write_layout(folder / "frozen.gds", shapes)
        out = folder / "frozen"
        out.mkdir()
        (out / "deck.drc").write_text(deck)
        (out / "black_boxes.json").write_text("[]")
        options = type("Options", (), {"tile": 20.0, "border": 2.0})()
        stamp = drc_tiles.stamp_of(str(folder / "frozen.gds"), str(out / "deck.drc"), options)
        (out / "summary.json").write_text(json.dumps({"gds": str(folder / "frozen.gds"), "die": [0, 0, 120, 40],
                                                     "tile_um": 20.0, "border_um": 2.0}))
        for tile in drc_tiles.tiles((0, 0, 120, 40), 20):
            name = f"tile_{tile[0]:02d}_{tile[1]:02d}"
            done = summary(name, {"M1.S.2": 1}) | {"stamp": stamp}
            if narrower and tile[:2] in narrower:
                done["narrower"] = narrower[tile[:2]]
            (out / (name + ".json")).write_text(json.dumps(done))
            (out / (name + ".lyrdb")).write_text("report")
        return folder, out

    def reuse(self, earlier, shapes, deck="deck"):
        folder = Path(tempfile.mkdtemp())
        write_layout(folder / "eco.gds", shapes)
        (folder / "deck.drc").write_text(deck)
        options = type("Options", (), {"tile": 20.0, "border": 2.0, "reuse": str(earlier), "gds": str(folder / "eco.gds"),
                                       "out": str(folder), "jobs": 2})()
        found = drc_tiles.tiles((0, 0, 120, 40), 20)
        return drc_tiles.reuse(options, str(folder / "deck.drc"), found, {}, {tile: [] for tile in found},
                               (0, 0, 120, 40), 5, 1), folder

    def test_tiles_with_the_same_shapes_are_taken_and_a_changed_one_runs(self):
        _, earlier = self.earlier_run(BASE)
        taken, folder = self.reuse(earlier, [(19, 0, 5, 5, 6, 6.02)] + BASE[1:])
        self.assertEqual(len(taken), 11)
        self.assertNotIn((0, 0), [tile[:2] for tile in taken])
        self.assertTrue((folder / "tile_01_00.lyrdb").is_file())
        self.assertEqual(json.loads((folder / "tile_01_00.json").read_text())["reused"]["from"], str(earlier))

    def test_a_tile_that_ran_a_wider_cut_runs_where_that_cut_changed(self):
        # an n-well box 10 um beside the first tile: the tile whose latch-up
        # marks had been checked on a 12 um cut runs, the same tile without
        # such marks is taken
        changed = BASE + [(1, 0, 28, 5, 29, 6)]
        _, earlier = self.earlier_run(BASE, narrower={(0, 0): {"12": 3}})
        taken, _ = self.reuse(earlier, changed)
        self.assertNotIn((0, 0), [tile[:2] for tile in taken])
        _, earlier = self.earlier_run(BASE)
        taken, _ = self.reuse(earlier, changed)
        self.assertIn((0, 0), [tile[:2] for tile in taken])

    def test_nothing_is_taken_where_the_earlier_gds_has_changed(self):
        folder, earlier = self.earlier_run(BASE)
        write_layout(folder / "frozen.gds", BASE + [(19, 0, 100, 30, 101, 31)])
        taken, _ = self.reuse(earlier, BASE)
        self.assertEqual(taken, {})

    def test_another_deck_fails(self):
        _, earlier = self.earlier_run(BASE)
        with self.assertRaises(SystemExit):
            self.reuse(earlier, BASE, deck="another deck")
