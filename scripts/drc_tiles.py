"""The kit's DRC deck over every part of a routed level, tile by tile.

Sign-off's DRC of a die over 36 windows of 10 um checks a weighted draw of a
fifth of them, and its later draws return to the wired windows, so part of
each die stays unchecked however many draws are run. This check stands in
for that part: it runs the flow's DRC deck on every tile of the die and
holds the markers to the rules that sign-off's draws on the same layouts
reported as broken by stock blocks too (scripts/drc_stock_rules.txt).

    python3 scripts/drc_tiles.py run GDS --deck DECK --stock LIST --out DIR
        [--lef MACRO.lef ...] [--tile 20] [--border 2] [--jobs 12]
        [--region X0 Y0 X1 Y1]
    python3 scripts/drc_tiles.py judge DIR --stock LIST

judge counts the markers of a finished run again from its reports, as
after a change of this script's counting, without running the deck.

Each tile is cut from the flattened layout with every shape that touches
the tile and its border whole, and the deck runs flat on the cut in a
session of its own. A marker counts in the tile that holds the centre of
its box, so that the border's cut edges add nothing and no marker counts
twice. --region keeps only the tiles that touch a box (for a planted fault).
The latch-up rule reaches 30 um, past the border: a tile where it marks is
checked again with the layers that it reads cut 12 um wide, then 31 um if
it still marks, and the rule's count is the last cut's. A finished tile of an earlier run on the same GDS,
deck and tiling is taken as it is (--resume).

--reuse DIR takes a tile from a finished run of another GDS (an ECO round's
frozen layout) where each cut that the tile ran there holds the same shapes
in both, compared shape by shape as written, with the same deck, tiling,
black boxes and die edges: the tile and its border, and the latch-up rule's
wider cuts where it marked. A tile whose first cut is the same and did not
mark the rule ran no wider cut, and would run none again. Any other tile
runs.

A macro that has no layout in the GDS (an empty cell) is a black box: its
footprint comes from the SIZE in its LEF (--lef), and a marker whose box
touches a footprint is counted apart and not judged, since what lies there
(the wires' landings on its pins, the grid's vias over it) meets the
macro's own pins and obstructions, which the GDS does not hold. An empty
cell that no LEF sizes fails the check.

The deck is the flow's .lydrc, taken at run time: its text is unescaped and
its lines that set tiles, hierarchical mode, threads and verbosity are left
out, so that each cut runs flat in one thread. A tile whose session fails,
times out or leaves no report fails the check, as does a deck that lacks
those lines or a marker in a rule that is not on the list.
"""
import argparse
import concurrent.futures
import html
import json
import math
import os
import re
import subprocess
import sys
import time

SETTINGS = ("tiles", "tile_borders", "deep", "threads", "verbose")
TILE_TIMEOUT_S = 3600

# The deck's one rule that reaches beyond the border: latch-up grows each
# device's active by 30 um and looks for a tap inside. A cut smaller than
# that can only mark more, never less, since a tap outside it is missed. A
# tile where the rule marks is checked again with the layers that the rule
# reads (n-well, gate, active and both selects) cut wider, first 12 um
# (past the 25 um pitch of the taps in a row), then 31 um (past the rule's
# reach) if it still marks, and the rule's count is the last cut's.
WIDE_RULE = "ACTIVE.LUP.1"
WIDE_BORDERS_UM = (12.0, 31.0)
WIDE_LAYERS = ((1, 0), (7, 0), (11, 0), (12, 0), (13, 0))


def flat_deck(source, target):
    """Writes the flat, one-thread deck; fails if the expected lines are not there."""
    with open(source, encoding="utf-8") as file:
        text = file.read()
    found = re.search(r"<text>(.*)</text>", text, re.S)
    if not found:
        raise SystemExit(f"DRC FAIL: {source} holds no <text> section")
    lines, dropped = [], set()
    for line in html.unescape(found.group(1)).replace("\r", "").split("\n"):
        word = re.match(r"^\s*([a-z_]+)\b", line)
        if word and word.group(1) in SETTINGS:
            dropped.add(word.group(1))
            line = "# " + line + "  (left out: each tile runs flat in one thread)"
        lines.append(line)
    missing = sorted({"tiles", "deep", "threads"} - dropped)
    if missing:
        raise SystemExit(f"DRC FAIL: the deck {source} has no line for {', '.join(missing)}; it is not the deck this check was written for")
    with open(target, "w", encoding="utf-8") as file:
        file.write("\n".join(lines) + "\n")


def read_stock(path):
    """The rule names of the list, one a line, words after the name being its note."""
    rules = set()
    with open(path, encoding="utf-8") as file:
        text = file.read()
    for line in text.split("\n"):
        line = line.strip()
        if line and not line.startswith("#"):
            rules.add(line.split()[0])
    if not rules:
        raise SystemExit(f"DRC FAIL: {path} names no rule")
    return rules


def tiles(bbox, size, region=None):
    """(column, row, x0, y0, x1, y1) of each tile over the box (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = bbox
    columns = max(1, math.ceil((x1 - x0) / size - 1e-9))
    rows = max(1, math.ceil((y1 - y0) / size - 1e-9))
    found = []
    for column in range(columns):
        for row in range(rows):
            box = (x0 + column * size, y0 + row * size, min(x1, x0 + (column + 1) * size), min(y1, y0 + (row + 1) * size))
            if region and (box[2] < region[0] or box[0] > region[2] or box[3] < region[1] or box[1] > region[3]):
                continue
            found.append((column, row) + box)
    return found


def rule_name(category, description):
    """The category's name, or where the deck left it blank the rule that its description names.
    Where the deck runs name and description together (two strings with no comma between them),
    the name is what comes before the description's ' : ', once."""
    name = category.strip()
    if not name:
        name = description.split(" : ")[0].strip()
    elif " : " in name:
        head = name.split(" : ")[0].strip()
        half = len(head) // 2
        name = head[:half] if len(head) % 2 == 0 and head[:half] == head[half:] else head
    return name or "(unnamed)"


def inside(box, tile, last_column, last_row):
    """True if the centre of box lies in the tile; the far edges count only on the die's last tile."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    _, _, x0, y0, x1, y1 = tile
    in_x = x0 <= x < x1 or (last_column and x == x1)
    in_y = y0 <= y < y1 or (last_row and y == y1)
    return in_x and in_y


def macro_sizes(paths):
    """{macro: (width, height)} from the SIZE lines of LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path, encoding="utf-8") as file:
            text = file.read()
        for line in text.split("\n"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def touches(box, footprints):
    """True if box (x0, y0, x1, y1) touches any footprint."""
    return any(box[0] <= f[2] and box[2] >= f[0] and box[1] <= f[3] and box[3] >= f[1] for f in footprints)


def judge(summaries, stock):
    """(passed, lines): every tile ran, and no marker away from a black box lies outside the stock rules."""
    lines, passed = [], True
    counts, boxed, foreign = {}, {}, {}
    for summary in summaries:
        if summary.get("error"):
            passed = False
            lines.append(f"tile {summary['tile']} did not run: {summary['error']}")
            continue
        for rule, count in summary["counts"].items():
            counts[rule] = counts.get(rule, 0) + count
            if rule not in stock:
                foreign.setdefault(rule, []).extend(summary["examples"].get(rule, []))
        for rule, count in summary.get("boxed", {}).items():
            boxed[rule] = boxed.get(rule, 0) + count
    for rule in sorted(set(counts) | set(boxed)):
        kind = "stock" if rule in stock else "NOT ON THE STOCK LIST"
        lines.append(f"rule {rule}: {counts.get(rule, 0)} markers, {kind}; {boxed.get(rule, 0)} more at black boxes, not judged")
    for rule in sorted(foreign):
        if not counts.get(rule):
            continue
        passed = False
        places = "; ".join(f"({box[0]:.3f}, {box[1]:.3f}, {box[2]:.3f}, {box[3]:.3f})" for box in foreign[rule][:5])
        lines.append(f"failed: {counts[rule]} markers of {rule}, for example at {places}")
    return passed, lines


# each worker holds the layout once
_layout = None
_top = None


def _load(gds):
    global _layout, _top
    import klayout.db as db
    _layout = db.Layout()
    _layout.read(gds)
    _top = _layout.top_cell()


def cut(path, box, wide=None):
    """Writes the flat cut of every shape that touches box (in um) whole; the
    latch-up rule's layers from the box wide instead, if given."""
    import klayout.db as db
    out = db.Layout()
    out.dbu = _layout.dbu
    cell = out.create_cell(_top.name)
    for index in _layout.layer_indexes():
        info = _layout.get_info(index)
        search = db.DBox(*(wide if wide and (info.layer, info.datatype) in WIDE_LAYERS else box))
        shapes = db.Region(_top.begin_shapes_rec_touching(index, search))
        if not shapes.is_empty():
            cell.shapes(out.layer(_layout.get_info(index))).insert(shapes)
    out.write(path)


def _text(value):
    """A report's name or description, which the bindings give as a method or a string."""
    return value() if callable(value) else value


def count_markers(report, tile, last_column, last_row, footprints=()):
    """({rule: markers in the tile}, {rule: up to five boxes}, {rule: markers at black boxes}, error or None)
    of one tile's report."""
    import klayout.db  # noqa: F401, binds the markers' shapes
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    database.load(report)
    counts, examples, boxed = {}, {}, {}
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = rule_name(_text(category.name), _text(category.description))
        for value in item.each_value():
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                return None, None, None, f"a marker of {rule} in {report} has no shape to place it by: {value}"
            box = (box.left, box.bottom, box.right, box.top)
            if not inside(box, tile, last_column, last_row):
                continue
            if touches(box, footprints):
                boxed[rule] = boxed.get(rule, 0) + 1
            else:
                counts[rule] = counts.get(rule, 0) + 1
                if len(examples.setdefault(rule, [])) < 5:
                    examples[rule].append(box)
    return counts, examples, boxed, None


def check_cut(name, out, deck, box, wide, tile, last_column, last_row, footprints):
    """(counts, examples, boxed, error) of the deck on one cut."""
    gds = os.path.join(out, name + ".gds")
    report = os.path.join(out, name + ".lyrdb")
    log = os.path.join(out, name + ".log")
    try:
        cut(gds, box, wide)
        with open(log, "w") as file:
            status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                    stdout=file, stderr=subprocess.STDOUT, timeout=TILE_TIMEOUT_S).returncode
        if status != 0:
            return None, None, None, f"the deck's session ended with status {status}, see {log}"
        if not os.path.isfile(report):
            return None, None, None, f"the deck's session wrote no report, see {log}"
        return count_markers(report, tile, last_column, last_row, footprints)
    except subprocess.TimeoutExpired:
        return None, None, None, f"the deck's session timed out after {TILE_TIMEOUT_S} s"
    finally:
        if os.path.exists(gds):
            os.remove(gds)


def tile_digest(args):
    """(tile, reach, digest) of the shapes of one of a tile's cuts, as written,
    with what else decides its count: every layer over the tile and its
    border, and with a reach, the latch-up rule's layers that far around the
    tile instead."""
    import hashlib
    import klayout.db as db
    tile, border, context, reach = args
    column, row, x0, y0, x1, y1 = tile
    digest = hashlib.sha256(repr((tile, border, context, reach, WIDE_RULE, WIDE_BORDERS_UM, WIDE_LAYERS)).encode())
    indexes = sorted(_layout.layer_indexes(), key=lambda index: (_layout.get_info(index).layer, _layout.get_info(index).datatype))
    for index in indexes:
        info = _layout.get_info(index)
        grow = reach if reach and (info.layer, info.datatype) in WIDE_LAYERS else border
        search = db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow)
        shapes = sorted(str(polygon) for polygon in db.Region(_top.begin_shapes_rec_touching(index, search)).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype} {len(shapes)}\n".encode())
            digest.update("\n".join(shapes).encode())
    return tile, reach, digest.hexdigest()


def digests(gds, cuts, border, contexts, jobs):
    """{(tile, reach): digest} of the given cuts (tile, reach) of a GDS."""
    with concurrent.futures.ProcessPoolExecutor(jobs, initializer=_load, initargs=(gds,)) as pool:
        found = pool.map(tile_digest, [(tile, border, contexts[tile], reach) for tile, reach in cuts])
        return {(tile, reach): digest for tile, reach, digest in found}


def run_tile(args):
    tile, deck, out, border, last_column, last_row, footprints, stamp = args
    column, row, x0, y0, x1, y1 = tile
    name = f"tile_{column:02d}_{row:02d}"
    summary = {"tile": name, "box": [x0, y0, x1, y1], "stamp": stamp}
    start = time.monotonic()
    flags = (last_column == column, last_row == row)
    try:
        counts, examples, boxed, error = check_cut(name, out, deck, (x0 - border, y0 - border, x1 + border, y1 + border),
                                                   None, tile, *flags, footprints)
        for reach in WIDE_BORDERS_UM:
            if error or not counts.get(WIDE_RULE):
                break
            wide = (x0 - reach, y0 - reach, x1 + reach, y1 + reach)
            more, more_examples, _, error = check_cut(f"{name}_wide{reach:.0f}", out, deck,
                                                      (x0 - border, y0 - border, x1 + border, y1 + border),
                                                      wide, tile, *flags, footprints)
            if not error:
                summary.setdefault("narrower", {})[f"{reach:.0f}"] = counts.pop(WIDE_RULE)
                examples.pop(WIDE_RULE, None)
                if more.get(WIDE_RULE):
                    counts[WIDE_RULE] = more[WIDE_RULE]
                    examples[WIDE_RULE] = more_examples[WIDE_RULE]
        if error:
            summary["error"] = error
        else:
            summary.update({"counts": counts, "examples": examples, "boxed": boxed})
    except Exception as error:  # a tile that can't be judged fails
        summary["error"] = f"{error!r}"
    summary["seconds"] = round(time.monotonic() - start, 1)
    return summary


def stamp_of(gds, deck, options):
    """What a finished tile must share with this run to be taken as it is."""
    import hashlib
    digest = hashlib.sha256()
    for path in (gds, deck):
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    digest.update(f"{options.tile} {options.border} {WIDE_RULE} {WIDE_BORDERS_UM}".encode())
    return digest.hexdigest()


def black_boxes(layout, sizes):
    """The die's footprint (x0, y0, x1, y1) of each instance of an empty cell, at any depth."""
    import klayout.db as db
    empty = {cell.cell_index(): cell.name for cell in layout.each_cell() if cell.bbox().empty()}
    found = []
    walk = layout.top_cell().begin_instances_rec()
    while not walk.at_end():
        index = walk.inst_cell().cell_index()
        if index in empty:
            name = empty[index]
            if name not in sizes:
                raise SystemExit(f"DRC FAIL: {name} has no layout and no LEF gives its size (--lef)")
            width, height = sizes[name]
            box = (walk.dtrans() * walk.inst_dtrans()) * db.DBox(0, 0, width, height)
            found.append((box.left, box.bottom, box.right, box.top))
        walk.next()
    return found


def run(options):
    import klayout.db as db
    # the deck resolves a relative path from its own folder, so every path is made absolute
    options.out = os.path.abspath(options.out)
    options.gds = os.path.abspath(options.gds)
    os.makedirs(options.out, exist_ok=True)
    deck = os.path.join(options.out, "deck.drc")
    flat_deck(options.deck, deck)
    stock = read_stock(options.stock)
    layout = db.Layout()
    layout.read(options.gds)
    top_name = layout.top_cell().name
    box = layout.top_cell().dbbox()
    die = (box.left, box.bottom, box.right, box.top)
    found = tiles(die, options.tile, options.region)
    if not found:
        raise SystemExit("DRC FAIL: no tile to check")
    footprints = black_boxes(layout, macro_sizes(options.lef))
    last_column = max(tile[0] for tile in tiles(die, options.tile))
    last_row = max(tile[1] for tile in tiles(die, options.tile))
    del layout
    with open(os.path.join(options.out, "black_boxes.json"), "w") as file:
        json.dump(footprints, file)
    print(f"drc tiles: {top_name}, die ({die[0]:.3f}, {die[1]:.3f}, {die[2]:.3f}, {die[3]:.3f}) um, "
          f"{len(found)} tiles of {options.tile} um with {options.border} um borders, {options.jobs} at a time, "
          f"{len(footprints)} black boxes", flush=True)
    start = time.monotonic()
    stamp = stamp_of(options.gds, deck, options)
    done = {}
    for tile in found:
        path = os.path.join(options.out, f"tile_{tile[0]:02d}_{tile[1]:02d}.json")
        if options.resume and os.path.isfile(path):
            with open(path) as file:
                summary = json.load(file)
            if summary.get("stamp") == stamp and not summary.get("error"):
                done[tile] = summary
        elif os.path.isfile(path):
            os.remove(path)
    if done:
        print(f"drc tiles: {len(done)} tiles taken from an earlier run on the same GDS, deck and tiling", flush=True)
    near = {tile: [f for f in footprints if touches((tile[2] - options.border, tile[3] - options.border,
                                                     tile[4] + options.border, tile[5] + options.border), [f])]
            for tile in found}
    if options.reuse:
        reused = reuse(options, deck, found, done, near, die, last_column, last_row)
        print(f"drc tiles: {len(reused)} tiles taken from {options.reuse}, whose cuts hold the same shapes", flush=True)
        done.update(reused)
    jobs = [(tile, deck, options.out, options.border, last_column, last_row, near[tile], stamp)
            for tile in found if tile not in done]
    with concurrent.futures.ProcessPoolExecutor(options.jobs, initializer=_load, initargs=(options.gds,)) as pool:
        for summary in pool.map(run_tile, jobs):
            with open(os.path.join(options.out, summary["tile"] + ".json"), "w") as file:
                json.dump(summary, file)
    summaries = []
    for tile in found:
        with open(os.path.join(options.out, f"tile_{tile[0]:02d}_{tile[1]:02d}.json")) as file:
            summaries.append(json.load(file))
    passed, lines = judge(summaries, stock)
    for reach in WIDE_BORDERS_UM:
        again = [summary["tile"] for summary in summaries if f"{reach:.0f}" in summary.get("narrower", {})]
        lines.insert(0, f"{len(again)} tiles checked again for {WIDE_RULE} with its layers cut {reach:.0f} um wide"
                     + (f": {', '.join(again)}" if again else ""))
    with open(os.path.join(options.out, "summary.json"), "w") as file:
        json.dump({"gds": options.gds, "top": top_name, "die": die, "tile_um": options.tile, "border_um": options.border,
                   "tiles": len(found), "region": options.region, "passed": passed, "lines": lines}, file, indent=1)
    for line in lines:
        print(line)
    minutes = (time.monotonic() - start) / 60
    area = "the whole die" if not options.region else f"the tiles that touch {options.region}"
    verdict = "DRC PASS" if passed else "DRC FAIL"
    print(f"{verdict}: {top_name}, {len(found)} tiles over {area}, {minutes:.1f} minutes; report in {options.out}")
    return 0 if passed else 1


def reuse(options, deck, found, done, near, die, last_column, last_row):
    """{tile: summary} of the tiles of a finished run of another GDS whose
    cuts hold the same shapes as this run's; each is written to this run's
    folder with its reports, and names where it came from."""
    import shutil
    earlier = os.path.abspath(options.reuse)
    with open(os.path.join(earlier, "summary.json")) as file:
        before = json.load(file)
    with open(os.path.join(earlier, "deck.drc"), "rb") as file, open(deck, "rb") as other:
        same_deck = file.read() == other.read()
    if not same_deck or before["tile_um"] != options.tile or before["border_um"] != options.border:
        raise SystemExit(f"DRC FAIL: {earlier} ran another deck or tiling, and no tile of it can be taken")
    with open(os.path.join(earlier, "black_boxes.json")) as file:
        boxes = [tuple(box) for box in json.load(file)]
    every = tiles(tuple(before["die"]), before["tile_um"])
    before_near = {tile: [f for f in boxes if touches((tile[2] - options.border, tile[3] - options.border,
                                                       tile[4] + options.border, tile[5] + options.border), [f])]
                   for tile in every}
    edges = (max(tile[0] for tile in every), max(tile[1] for tile in every))
    if tuple(before["die"]) != tuple(die) or edges != (last_column, last_row):
        raise SystemExit(f"DRC FAIL: {earlier} checked another die, and no tile of it can be taken")
    # the earlier run's tiles were checked on its GDS as it is now
    stamp = stamp_of(before["gds"], os.path.join(earlier, "deck.drc"), options)
    # the earlier run's finished tiles, and the cuts that each one ran: the
    # tile and its border, and the latch-up rule's wider cuts where it marked
    summaries, cuts = {}, []
    for tile in found:
        path = os.path.join(earlier, f"tile_{tile[0]:02d}_{tile[1]:02d}.json")
        if tile in done or tile not in before_near or not os.path.isfile(path):
            continue
        with open(path) as file:
            summary = json.load(file)
        if summary.get("error") or summary.get("stamp") != stamp:
            continue
        summaries[tile] = summary
        cuts.append((tile, None))
        cuts.extend((tile, reach) for reach in WIDE_BORDERS_UM if f"{reach:.0f}" in summary.get("narrower", {}))

    def context(tile, footprints):
        return (tuple(tuple(round(value, 4) for value in f) for f in footprints), last_column == tile[0], last_row == tile[1])

    ours = digests(options.gds, cuts, options.border, {tile: context(tile, near[tile]) for tile in summaries}, options.jobs)
    theirs = digests(before["gds"], cuts, options.border, {tile: context(tile, before_near[tile]) for tile in summaries}, options.jobs)
    taken = {}
    for tile, summary in summaries.items():
        name = f"tile_{tile[0]:02d}_{tile[1]:02d}"
        if any(ours[cut] != theirs[cut] for cut in cuts if cut[0] == tile):
            continue
        for reach in (None,) + WIDE_BORDERS_UM:
            report = name + (f"_wide{reach:.0f}" if reach else "") + ".lyrdb"
            if os.path.isfile(os.path.join(earlier, report)):
                shutil.copyfile(os.path.join(earlier, report), os.path.join(options.out, report))
        summary["reused"] = {"from": earlier, "digest": ours[(tile, None)]}
        summary["stamp"] = None
        with open(os.path.join(options.out, name + ".json"), "w") as file:
            json.dump(summary, file)
        taken[tile] = summary
    return taken


def rejudge(options):
    """Counts a finished run's reports again."""
    with open(os.path.join(options.out, "summary.json")) as file:
        done = json.load(file)
    with open(os.path.join(options.out, "black_boxes.json")) as file:
        footprints = json.load(file)
    stock = read_stock(options.stock)
    every = tiles(tuple(done["die"]), done["tile_um"])
    last_column = max(tile[0] for tile in every)
    last_row = max(tile[1] for tile in every)
    found = tiles(tuple(done["die"]), done["tile_um"], done.get("region"))
    summaries = []
    for tile in found:
        name = f"tile_{tile[0]:02d}_{tile[1]:02d}"
        summary = {"tile": name}
        report = os.path.join(options.out, name + ".lyrdb")
        if not os.path.isfile(report):
            summary["error"] = f"no report {report}"
        else:
            flags = (last_column == tile[0], last_row == tile[1])
            counts, examples, boxed, error = count_markers(report, tile, *flags, footprints)
            for reach in WIDE_BORDERS_UM:
                if error or not counts.get(WIDE_RULE):
                    break
                wide = os.path.join(options.out, f"{name}_wide{reach:.0f}.lyrdb")
                if not os.path.isfile(wide):
                    error = f"{WIDE_RULE} marks the tile and its {reach:.0f} um cut has no report {wide}"
                    break
                more, more_examples, _, error = count_markers(wide, tile, *flags, footprints)
                if not error:
                    counts.pop(WIDE_RULE)
                    examples.pop(WIDE_RULE, None)
                    if more.get(WIDE_RULE):
                        counts[WIDE_RULE] = more[WIDE_RULE]
                        examples[WIDE_RULE] = more_examples[WIDE_RULE]
            summary.update({"counts": counts, "examples": examples, "boxed": boxed})
            if error:
                summary["error"] = error
        summaries.append(summary)
    passed, lines = judge(summaries, stock)
    for line in lines:
        print(line)
    verdict = "DRC PASS" if passed else "DRC FAIL"
    print(f"{verdict}: {done['top']}, {len(found)} tiles counted again from {options.out}")
    return 0 if passed else 1


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    command = sub.add_parser("run")
    command.add_argument("gds")
    command.add_argument("--deck", required=True)
    command.add_argument("--stock", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--tile", type=float, default=20.0)
    command.add_argument("--border", type=float, default=2.0)
    command.add_argument("--jobs", type=int, default=12)
    command.add_argument("--region", type=float, nargs=4)
    command.add_argument("--lef", action="append", default=[])
    command.add_argument("--resume", action="store_true")
    command.add_argument("--reuse", help="a finished run's folder, on another GDS, whose tiles with the same shapes are taken")
    again = sub.add_parser("judge")
    again.add_argument("out")
    again.add_argument("--stock", required=True)
    options = parser.parse_args(argv)
    return run(options) if options.command == "run" else rejudge(options)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
