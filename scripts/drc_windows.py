"""Count the DRC windows that sign-off's sampled draws covered.

Sign-off's DRC of a large die checks a draw of its 10 um windows, and
--seed draws others. Each folder given holds one draw's window*.gds cuts.
A cut holds every shape near its window whole, so a window is placed by the
centre of its cut's V1 shapes (GDS layer 21 in the kit's map), and two cuts
whose centres lie within 4 um of each other are taken as the same window.
A cut with no V1 (over a macro) can't be placed this way and stops the
count. Earlier versions placed such a cut by the shapes of its first layer
instead, and read V1 as M2, so the draw counts that they printed (runs/,
record DRC draws on the final layouts) are approximate.
Prints each draw's windows and the union so far, against the die's count
of windows (the die's width and height over 10 um, rounded up).

    python3 scripts/drc_windows.py WIDTH HEIGHT FOLDER...
"""
import glob
import math
import sys

import klayout.db as db

V1 = (21, 0)
SAME_UM = 4.0


def centres(folder):
    files = sorted(glob.glob(folder + "/window*.gds"))
    if not files:
        raise SystemExit(f"{folder}: no window cuts")
    found = []
    for name in files:
        layout = db.Layout()
        layout.read(name)
        layer = layout.find_layer(*V1)
        if layer is None:
            raise SystemExit(f"{name}: no V1 layer to place the window by")
        shapes = db.Region(layout.top_cell().begin_shapes_rec(layer))
        if shapes.is_empty():
            raise SystemExit(f"{name}: no V1 shapes to place the window by")
        centre = shapes.bbox().to_dtype(layout.dbu).center()
        found.append((centre.x, centre.y))
    return found


def add(union, centre):
    """Adds a window to the union unless it is there already; True if new."""
    for x, y in union:
        if abs(x - centre[0]) < SAME_UM and abs(y - centre[1]) < SAME_UM:
            return False
    union.append(centre)
    return True


def main(argv):
    width, height = float(argv[1]), float(argv[2])
    total = math.ceil(width / 10 - 1e-9) * math.ceil(height / 10 - 1e-9)
    union = []
    for folder in argv[3:]:
        draw = []
        for centre in centres(folder):
            add(draw, centre)
        for centre in draw:
            add(union, centre)
        print(f"{folder}: {len(draw)} windows, {len(union)} of {total} in all")


if __name__ == "__main__":
    main(sys.argv)
