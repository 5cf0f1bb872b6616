#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_def(def_file, technology, lefs):
    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def macro_names(lefs):
    names = set()
    for lef in lefs:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(lef).read_text(), re.MULTILINE))
    return names


# each cell that the DEF placed takes the drawing of the GDS that holds it, in
# place of the LEF abstract that the DEF made, and a later file wins. cells that
# no file holds are returned, and cells that nothing places are dropped.
def fill_cells(layout, macros, gds_files):
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}
    waiting = macros & placed
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in gds_files:
        drawn = db.Layout()
        drawn.read(str(gds))
        waiting -= {cell.name for cell in drawn.each_cell()}
        layout.read(str(gds), options)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    return waiting


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF with the drawn cells into one GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no drawing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    missing = fill_cells(layout, macro_names(args.lef), args.gds)
    top = layout.top_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    undrawn = sorted(name for name in missing if not (allowed and allowed.fullmatch(name)))
    if undrawn:
        print(f"gds: no drawing for {', '.join(undrawn)}", file=sys.stderr)
        return 1
    for name in missing:
        layout.cell(name).clear()
        print(f"gds: {name} left empty")

    layout.write(args.out)
    print(f"gds: wrote {args.out} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
