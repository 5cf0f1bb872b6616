#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def cut_chain(text):
    # the first scan flop's scan input goes to ground, so its chain no longer shifts
    match = re.search(r"^\s*SDF\w+\s+(\S+)\s*\((?:[^;]*?)\.SI\(([^()]*)\)", text, re.M | re.S)
    if not match:
        raise Failure("no scan flop with an SI connection")
    start, end = match.span(2)
    return text[:start] + "1'b0" + text[end:], f"{match[1]} takes 1'b0 on SI instead of {match[2]}"


def drop_net(text, net):
    # without a name, the first net that a gate drives inside the block and that has a load
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    wanted = {net} | {f"*{index}" for index, name in names.items() if name == net} if net else set()
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        connections = re.search(r"^\*CONN\n(.*?)^\*(?:CAP|RES|END)", match[0], re.M | re.S)
        pins = re.findall(r"^\*([IP]) (\S+) ([IOB])", connections[1], re.M) if connections else []
        internal = pins and all(kind == "I" for kind, _, _ in pins)
        driven = any(direction == "O" and pin.endswith(":Y") for _, pin, direction in pins)
        loaded = any(direction == "I" for _, _, direction in pins)
        if match[1] in wanted or (not net and internal and driven and loaded):
            name = names.get(match[1].lstrip("*"), match[1])
            return text[:match.start()] + text[match.end():], f"the parasitics of {name} ({match[1]}) are gone"
    raise Failure(f"no *D_NET for {net or 'a net that a gate drives'}")


def drop_line(text, line):
    pattern = re.compile(rf"^[ \t]*{re.escape(line)}[ \t]*\n", re.M)
    match = pattern.search(text)
    if not match:
        raise Failure(f"no line '{line}'")
    return text[:match.start()] + text[match.end():], f"the first '{line}' is gone"


def drc_shape(source, copy, at, layer, size):
    # a square of the given side on a layer, in the top cell of a copy of a GDS
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    number, datatype = (int(word) for word in layer.split("/"))
    x, y = at
    layout.top_cell().shapes(layout.layer(number, datatype)).insert(db.DBox(x, y, x + size, y + size))
    Path(copy).parent.mkdir(parents=True, exist_ok=True)
    layout.write(copy)
    return f"a {size * 1000:.0f} nm square on layer {layer} at ({x}, {y}) um"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes a copy of a file with one planted fault, to see an own check fail.")
    parser.add_argument("fault", choices=["cut-chain", "drop-net", "drop-line", "drc-shape"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--net", help="for drop-net; default the first net that a gate drives")
    parser.add_argument("--line", help="for drop-line")
    parser.add_argument("--at", type=float, nargs=2, help="for drc-shape: the square's lower left corner in um")
    parser.add_argument("--layer", default="70/0", help="for drc-shape: GDS layer/datatype")
    parser.add_argument("--size", type=float, default=0.02, help="for drc-shape: the square's side in um")
    args = parser.parse_args(argv)
    try:
        if args.fault == "drc-shape":
            if not args.at:
                raise Failure("drc-shape needs --at")
            what = drc_shape(args.source, args.copy, args.at, args.layer, args.size)
            print(f"fault: {args.copy}: {what}")
            return 0
        text = Path(args.source).read_text()
        if args.fault == "cut-chain":
            text, what = cut_chain(text)
        elif args.fault == "drop-net":
            text, what = drop_net(text, args.net)
        else:
            if not args.line:
                raise Failure("drop-line needs --line")
            text, what = drop_line(text, args.line)
        Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
        Path(args.copy).write_text(text)
    except (Failure, OSError) as error:
        print(f"fault: {args.source}: {error}")
        return 1
    print(f"fault: {args.copy}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
