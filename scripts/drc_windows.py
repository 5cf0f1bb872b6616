"""Count the DRC windows that sign-off's sampled draws covered.

Sign-off's DRC of a large die checks a draw of its 10 um windows, and
--seed draws others. Each folder given holds one draw's window*.gds cuts;
a window is keyed by the column and row of the centre of its cut's M2
shapes (GDS layer 21 in the kit's map). Prints each draw's windows and the
union so far, against the die's count.

    python3 scripts/drc_windows.py WIDTH HEIGHT FOLDER...
"""
import glob
import math
import sys

import klayout.db as db

M2 = (21, 0)


def windows(folder, width, height):
    columns, rows = math.ceil(width / 10 - 1e-9), math.ceil(height / 10 - 1e-9)
    step_x, step_y = width / columns, height / rows
    keys = set()
    files = sorted(glob.glob(folder + "/window*.gds"))
    if not files:
        raise SystemExit(f"{folder}: no window cuts")
    for name in files:
        layout = db.Layout()
        layout.read(name)
        shapes = db.Region(layout.top_cell().begin_shapes_rec(layout.find_layer(*M2)))
        if shapes.is_empty():
            raise SystemExit(f"{name}: no M2 shapes to place the window by")
        centre = shapes.bbox().to_dtype(layout.dbu).center()
        keys.add((int(centre.x // step_x), int(centre.y // step_y)))
    return keys, columns * rows


def main(argv):
    width, height = float(argv[1]), float(argv[2])
    union = set()
    for folder in argv[3:]:
        keys, total = windows(folder, width, height)
        union |= keys
        print(f"{folder}: {len(keys)} windows, {len(union)} of {total} in all")


if __name__ == "__main__":
    main(sys.argv)
