#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SLVT_MAX_PCT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$")


class Failure(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
                classes.setdefault(macro, "")
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words == ["END", macro]:
                macro = None
    return classes


def read_components(path):
    text = Path(path).read_text(errors="replace")
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not start:
        raise Failure(f"{path}: no COMPONENTS section")
    end = text.find("END COMPONENTS", start.end())
    if end < 0:
        raise Failure(f"{path}: COMPONENTS never ends")
    components = []
    position = start.end()
    for statement in text[start.end():end].split(";"):
        line = " ".join(statement.split())
        if line:
            match = COMPONENT.match(line)
            if not match:
                first = position + len(statement) - len(statement.lstrip())
                raise Failure(f"{path}:{text.count(chr(10), 0, first) + 1}: unread component: {line[:80]}")
            components.append(match[2])
        position += len(statement) + 1
    if len(components) != int(start[1]):
        raise Failure(f"{path}: COMPONENTS declares {start[1]} and holds {len(components)}")
    return components


def main(argv=None):
    parser = argparse.ArgumentParser(description="Counts each Vt flavour's share of a level's cells and holds SLVT to its limit.")
    parser.add_argument("def_file", metavar="DEF", help="the level's final DEF")
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a hardened block's")
    parser.add_argument("--max-pct", type=float, default=SLVT_MAX_PCT)
    args = parser.parse_args(argv)

    try:
        lefs = sorted(Path(args.lef_dir).glob("*.lef")) + [Path(path) for path in args.lef]
        if not any(path.name.startswith("asap7sc7p5t_") for path in lefs):
            raise Failure(f"{args.lef_dir}: no cell LEF")
        classes = read_classes(lefs)
        masters = read_components(args.def_file)
    except (Failure, OSError) as error:
        print(f"VT FAIL: {error}")
        return 1
    print(f"vt: read {len(masters)} components from {args.def_file} and {len(classes)} masters from {len(lefs)} LEF files")

    counts = {"L": 0, "R": 0, "SL": 0}
    physical = macros = 0
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
        elif kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
            macros += 1
        elif kind.startswith(PHYSICAL):
            physical += 1
        elif FLAVOUR.search(master):
            counts[FLAVOUR.search(master)[1]] += 1
        else:
            unknown.add(master)
    if unknown:
        print(f"VT FAIL: masters of no known LEF class or Vt: {', '.join(sorted(unknown)[:6])}")
        return 1

    cells = sum(counts.values())
    if not cells:
        print("VT FAIL: no standard cell")
        return 1
    print(f"vt: {cells} cells counted, {physical} taps, fill and decap and {macros} macros left out")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"vt: {name:<4} {counts[flavour]:>7} cells {100.0 * counts[flavour] / cells:5.1f}%")
    share = 100.0 * counts["SL"] / cells
    if share > args.max_pct:
        print(f"VT FAIL: SLVT is {share:.1f}% of the cells, over {args.max_pct:.0f}%")
        return 1
    print(f"VT PASS: SLVT is {share:.1f}% of the cells, at most {args.max_pct:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
