#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# chip grid over the block
# horizontal straps on the pad layer, VSS and VDD alternating every 10.8 um,
# each 4 um wide and joined to every M9 strap of its net that it crosses
ROW_STEP = 10.8
ROW_WIDTH = 4.0
POINTS_PER_CROSSING = 3

HEADER = "[power]"


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for net in ("VDD", "VSS"):
        start = re.search(r"^\s+- %s \(" % net, special, re.M).start()
        end = special.find(";\n", start)
        straps[net] = []
        pattern = r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, special[start:end]):
            if x0 != x1:
                sys.exit(f"{path}: {net} has an M9 strap that is not vertical")
            straps[net].append((int(x0) / units, int(width) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
        if not straps[net]:
            sys.exit(f"{path}: {net} has no M9 straps")
    return die, straps


def chip_rows(die):
    height = die[3] - die[1]
    count = int(height / ROW_STEP + 1e-6)
    margin = (height - count * ROW_STEP) / 2
    rows = {"VSS": [], "VDD": []}
    for index in range(count):
        net = "VSS" if index % 2 == 0 else "VDD"
        rows[net].append(die[1] + margin + ROW_STEP / 2 + index * ROW_STEP)
    return rows


def feed_points(die, straps):
    rows = chip_rows(die)
    points = {}
    step = (ROW_WIDTH - 1.0) / (POINTS_PER_CROSSING - 1)
    for net in ("VDD", "VSS"):
        points[net] = []
        for x, width, bottom, top in sorted(straps[net]):
            for row in rows[net]:
                for k in range(POINTS_PER_CROSSING):
                    y = row - (ROW_WIDTH - 1.0) / 2 + k * step
                    if bottom <= y <= top:
                        points[net].append((x, y))
    return rows, points


MARK = "# made by scripts/feed_points.py"


def feed_lines(source, die, rows, points):
    lines = [
        f"{MARK} from {source}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um,",
        f"# {len(rows['VDD'])} VDD and {len(rows['VSS'])} VSS chip grid straps, {POINTS_PER_CROSSING} points on each crossing with an M9 strap",
    ]
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        lines.append(f"sources.{net} = [")
        for first in range(0, len(entries), 4):
            lines.append("    " + ", ".join(entries[first:first + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


# the table's own keys stay, and the feed points after them are replaced
def replace_feed(config, feed):
    text = Path(config).read_text()
    at = text.find("\n" + HEADER + "\n")
    if at < 0:
        Path(config).write_text(text.rstrip("\n") + "\n\n" + HEADER + "\n" + feed)
        return
    table = text[at + len(HEADER) + 2:]
    if re.search(r"^\[", table, re.M):
        sys.exit(f"{config}: the {HEADER} table must be the last one")
    mark = table.find(MARK)
    kept = table if mark < 0 else table[:mark]
    Path(config).write_text(text[:at + len(HEADER) + 2] + kept + feed)


def main():
    parser = argparse.ArgumentParser(description="write the top's chip grid feed points into its sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the top with its power grid")
    parser.add_argument("--config", required=True, help="the sign-off configuration to update")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    rows, points = feed_points(die, straps)
    replace_feed(args.config, feed_lines(args.def_file, die, rows, points))
    for net in ("VDD", "VSS"):
        print(f"{net}: {len(rows[net])} chip straps, {len(straps[net])} M9 straps, {len(points[net])} points")


if __name__ == "__main__":
    main()
