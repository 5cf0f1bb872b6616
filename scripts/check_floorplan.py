#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


# floorplan and scan targets by level

LEVELS = {
    "hpr_slice": {
        # the outline was fixed at RTL freeze for 58% on the routed design, and
        # the placed design reads two points less: 53% to 58%
        "utilization": (55.5, 2.5),
        "max_layer": "M6",
        "supply_layer": "M6",
        "pins": [("port_*", "S"), ("buf_*", "N"), ("*", "E")],
        "middle": ["core_clk"],
        "at_channel": [],
        "at_spine": [],
        "macros": {"fakeram_256x128": 8, "fakeregfile_128x64": 4},
        "facing": [("fakeram_256x128", "*", "E"), ("fakeregfile_128x64", "*", "W")],
        "orientation": [],
        "chains": 8,
        "own_chains": 8,
        "through": None,
        "links": [],
    },
    "hpr_top": {
        "utilization": None,
        "max_layer": "M7",
        "supply_layer": None,
        "pins": [("port*", "S"), ("buf*", "N"), ("ahb_*", "W"), ("fabric_*", "W"), ("core_clk", "S"), ("core_rst_n", "S"),
                 ("block_id*", "S"), ("scan_*", "S")],
        "at_channel": ["ahb_*", "fabric_*"],
        "at_spine": ["core_clk", "core_rst_n", "block_id*", "scan_*"],
        "middle": [],
        "macros": {"fakeram_256x128": 16, "hpr_slice": 4},
        "facing": [("fakeram_256x128", "*u_replica[02]*u_way0*", "W"), ("fakeram_256x128", "*u_replica[13]*u_way0*", "E"),
                   ("fakeram_256x128", "*u_replica[02]*u_way1*", "E"), ("fakeram_256x128", "*u_replica[13]*u_way1*", "W")],
        "orientation": [("u_slice0", "N"), ("u_slice1", "FN"), ("u_slice2", "N"), ("u_slice3", "FN")],
        "chains": 36,
        "own_chains": 4,
        "through": ("hpr_slice", 8),
        "links": ["lookup_*", "learn_*", "table_*", "mgmt_*"],
    },
}

# the top's own utilization is bounded from above only, since its core is mostly channels and strips
TOP_UTILIZATION_MAX = 63.0

STRIP_UM = (3.0, 10.0)
CHANNEL_MAX_UM = 10.0
EDGE_TOLERANCE_UM = 0.5
MIDDLE_SHARE = 0.05

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
SIDES = {"W": (-1, 0), "E": (1, 0), "S": (0, -1), "N": (0, 1)}
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB\d)")


# tokens

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"]+')


def tokens(path):
    text = Path(path).read_text(errors="replace")
    line, last = 1, 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        word = match.group()
        if word.startswith("#"):
            continue
        if len(word) > 1 and word.endswith(";") and not word.startswith('"') and not word.endswith("\\;"):
            yield word[:-1], line
            yield ";", line
        else:
            yield word, line


class Stream:
    def __init__(self, path):
        self.path = path
        self.source = tokens(path)
        self.ahead = None
        self.line = 0

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.source, (None, self.line))
        return self.ahead[0]

    def take(self):
        word = self.peek()
        self.line = self.ahead[1]
        self.ahead = None
        if word is None:
            raise self.error("unexpected end of file")
        return word

    def statement(self, first=None):
        words = [] if first is None else [first]
        start = self.line
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)
            if len(words) > 5_000_000:
                raise ParseError(f"{self.path}:{start}: statement never ends")

    def rest_of_line(self):
        words, line = [], self.line
        while self.peek() is not None and self.ahead[1] == line and self.peek() != ";":
            words.append(self.take())
        return words

    def error(self, text):
        return ParseError(f"{self.path}:{self.line}: {text}")


def number(stream, word):
    try:
        return float(word)
    except ValueError:
        raise stream.error(f"expected a number, found {word!r}") from None


def unescape(name):
    return name.replace("\\", "")


# lef

MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "DENSITY",
               "FIXEDMASK", "POWER"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
             "PROPERTY", "CAPACITANCE"}
SHAPE_WORDS = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "CLASS", "WIDTH"}
LEF_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
             "USEMINSPACING", "FIXEDMASK", "MAXVIASTACK", "NOWIREEXTENSIONATPIN"}
LEF_BLOCKS = {"LAYER": True, "VIA": True, "VIARULE": True, "SITE": True, "NONDEFAULTRULE": True, "ARRAY": True,
              "UNITS": False, "PROPERTYDEFINITIONS": False, "SPACING": False}


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}


class Pin:
    def __init__(self):
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rects = []


class Library:
    def __init__(self, folders):
        self.folders = folders
        self.macros = {}
        self.sites = {}
        self.layers = []

    def find(self, name):
        if name not in self.macros:
            for folder in self.folders:
                if (folder / f"{name}.lef").is_file():
                    self.read(folder / f"{name}.lef")
                    break
        return self.macros.get(name)

    def read(self, path):
        stream = Stream(path)
        while True:
            word = stream.peek()
            if word is None:
                return
            word = stream.take()
            if word == "END":
                if stream.take() != "LIBRARY":
                    raise stream.error("END outside a block")
                continue
            if word == "MACRO":
                self.read_macro(stream)
            elif word in LEF_BLOCKS:
                self.read_block(stream, word, LEF_BLOCKS[word])
            elif word == "BEGINEXT":
                while stream.take() != "ENDEXT":
                    pass
            elif word in LEF_WORDS:
                stream.statement(word)
            else:
                raise stream.error(f"unknown statement {word}")

    def read_block(self, stream, kind, named):
        head = stream.rest_of_line()
        if named and not head:
            raise stream.error(f"{kind} without a name")
        name = head[0] if named else kind
        layer_type = None
        while True:
            word = stream.take()
            if word == "END":
                closing = stream.take()
                if closing != name:
                    raise stream.error(f"END {closing} closes {kind} {name}")
                break
            if kind == "NONDEFAULTRULE" and word in ("LAYER", "VIA", "SPACING"):
                self.read_block(stream, word, word != "SPACING")
                continue
            words = stream.statement(word)
            if kind == "LAYER" and word == "TYPE" and len(words) > 1:
                layer_type = words[1]
            if kind == "SITE" and word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise stream.error("SIZE needs 'w BY h'")
                self.sites[name] = (number(stream, words[1]), number(stream, words[3]))
        if kind == "LAYER" and layer_type == "ROUTING" and name not in self.layers:
            self.layers.append(name)

    def read_macro(self, stream):
        head = stream.rest_of_line()
        if len(head) != 1:
            raise stream.error("MACRO needs one name")
        macro = Macro(head[0])
        while True:
            word = stream.take()
            if word == "END":
                if stream.take() != macro.name:
                    raise stream.error(f"unclosed MACRO {macro.name}")
                break
            if word == "PIN":
                self.read_pin(stream, macro)
            elif word == "OBS":
                self.read_shapes(stream, None)
            elif word in MACRO_WORDS:
                words = stream.statement(word)
                if word == "CLASS":
                    macro.kind = " ".join(words[1:])
                if word == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise stream.error("SIZE needs 'w BY h'")
                    macro.width, macro.height = number(stream, words[1]), number(stream, words[3])
            else:
                raise stream.error(f"unknown statement {word} in MACRO {macro.name}")
        if macro.width is None:
            raise stream.error(f"MACRO {macro.name} has no SIZE")
        known = self.macros.get(macro.name)
        if known and (known.width, known.height) != (macro.width, macro.height):
            raise stream.error(f"MACRO {macro.name} is defined twice with different sizes")
        self.macros.setdefault(macro.name, macro)

    def read_pin(self, stream, macro):
        head = stream.rest_of_line()
        if len(head) != 1:
            raise stream.error("PIN needs one name")
        pin = Pin()
        while True:
            word = stream.take()
            if word == "END":
                if stream.take() != head[0]:
                    raise stream.error(f"unclosed PIN {head[0]}")
                break
            if word == "PORT":
                self.read_shapes(stream, pin)
            elif word in PIN_WORDS or word.startswith("ANTENNA"):
                words = stream.statement(word)
                if word == "DIRECTION":
                    pin.direction = words[1]
                if word == "USE":
                    pin.use = words[1]
            else:
                raise stream.error(f"unknown statement {word} in PIN {head[0]}")
        macro.pins[head[0]] = pin

    def read_shapes(self, stream, pin):
        layer = None
        while True:
            word = stream.take()
            if word == "END":
                return
            if word not in SHAPE_WORDS:
                raise stream.error(f"unknown statement {word} in a PORT or OBS")
            words = stream.statement(word)
            if word == "LAYER":
                layer = words[1]
            if word == "RECT" and pin is not None:
                values = [number(stream, value) for value in words[1:] if value not in ("MASK",)]
                if len(values) not in (4, 5):
                    raise stream.error("RECT needs four numbers")
                pin.rects.append((layer, tuple(values[-4:])))


# def

DEF_WORDS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
             "COMPONENTMASKSHIFT"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
COMPONENT_GROUPS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "HALO", "ROUTEHALO", "WEIGHT", "REGION",
                    "EEQMASTER", "MASKSHIFT", "PROPERTY"}
PIN_GROUPS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PORT",
              "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"}


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name, self.master = name, master
        self.status, self.x, self.y, self.orient, self.halo = "UNPLACED", 0.0, 0.0, "N", None


class Port:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.special = False
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.placement_blockages = []

    def scale(self, stream, word):
        if self.units is None:
            raise stream.error("coordinates before UNITS")
        return number(stream, word) / self.units

    def points(self, stream, words):
        found, index = [], 0
        while index < len(words):
            if words[index] != "(":
                raise stream.error(f"expected '(', found {words[index]!r}")
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise stream.error("a point needs '( x y )'")
            found.append((self.scale(stream, words[index + 1]), self.scale(stream, words[index + 2])))
            index += 4
        return found


def rectangle(stream, points):
    xs, ys = [x for x, _ in points], [y for _, y in points]
    if len(points) == 2:
        return (min(xs), min(ys), max(xs), max(ys))
    box = (min(xs), min(ys), max(xs), max(ys))
    if len(points) == 4 and all(x in (box[0], box[2]) and y in (box[1], box[3]) for x, y in points):
        return box
    raise stream.error("the die is not a rectangle")


def placement(stream, group):
    if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTATIONS:
        raise stream.error(f"+ {group[0]} needs '( x y ) orient'")


def groups(stream, words, start):
    found, current = [], None
    for word in words[start:]:
        if word == "+":
            current = []
            found.append(current)
        elif current is None:
            raise stream.error(f"expected '+', found {word!r}")
        else:
            current.append(word)
    if any(not group for group in found):
        raise stream.error("an empty '+' group")
    return found


def read_def(path, library):
    design, stream = Design(), Stream(path)
    while True:
        word = stream.peek()
        if word is None:
            raise stream.error("no END DESIGN")
        word = stream.take()
        if word == "END":
            if stream.take() != "DESIGN":
                raise stream.error("END outside a section")
            if stream.peek() is not None:
                raise stream.error("text after END DESIGN")
            return design
        if word in DEF_SECTIONS:
            read_section(stream, design, word, library)
            continue
        if word == "BEGINEXT":
            while stream.take() != "ENDEXT":
                pass
            continue
        words = stream.statement(word)
        if word in DEF_WORDS:
            if word == "DESIGN":
                design.name = words[1]
        elif word == "UNITS":
            if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 4:
                raise stream.error("UNITS needs 'DISTANCE MICRONS n'")
            design.units = number(stream, words[3])
        elif word == "DIEAREA":
            design.die = rectangle(stream, design.points(stream, words[1:]))
        elif word == "ROW":
            design.rows.append(read_row(stream, design, words, library))
        elif word == "TRACKS":
            if not re.fullmatch(r"TRACKS [XY] -?\d+ DO \d+ STEP \d+( MASK \d+( SAMEMASK)?)?( LAYER \S+)+", " ".join(words)):
                raise stream.error("TRACKS needs 'X|Y start DO n STEP s LAYER l'")
        elif word == "GCELLGRID":
            if not re.fullmatch(r"GCELLGRID [XY] -?\d+ DO \d+ STEP \d+", " ".join(words)):
                raise stream.error("GCELLGRID needs 'X|Y start DO n STEP s'")
        else:
            raise stream.error(f"unknown statement {word}")


def read_row(stream, design, words, library):
    match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?(?: \+ PROPERTY .*)?",
                         " ".join(words))
    if not match or match[5] not in ORIENTATIONS:
        raise stream.error("ROW needs 'name site x y orient DO n BY m STEP sx sy'")
    if match[2] not in library.sites:
        raise stream.error(f"ROW {match[1]} names site {match[2]}, which no LEF defines")
    width, height = library.sites[match[2]]
    if match[5] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = design.scale(stream, match[3]), design.scale(stream, match[4])
    across, up = int(match[6] or 1), int(match[7] or 1)
    step_x = design.scale(stream, match[8]) if match[8] else width
    step_y = design.scale(stream, match[9]) if match[9] else height
    return (x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height)


def read_section(stream, design, section, library):
    head = [section] if section == "PROPERTYDEFINITIONS" else stream.statement(section)
    declared = None
    if len(head) == 2:
        declared = int(number(stream, head[1]))
    elif len(head) != 1:
        raise stream.error(f"{section} needs a count")
    count = 0
    while True:
        word = stream.take()
        if word == "END":
            if stream.take() != section:
                raise stream.error(f"unclosed {section}")
            break
        words = stream.statement(word)
        if section == "PROPERTYDEFINITIONS":
            continue
        if word != "-":
            raise stream.error(f"an item of {section} starts with {word!r}, not '-'")
        if len(words) < 2:
            raise stream.error(f"an item of {section} has no name")
        count += 1
        if section == "COMPONENTS":
            read_component(stream, design, words, library)
        elif section == "PINS":
            read_port(stream, design, words)
        elif section == "NETS":
            read_net(stream, design, words)
        elif section == "BLOCKAGES":
            read_blockage(stream, design, words)
    if declared is not None and declared != count:
        raise stream.error(f"{section} declares {declared} items and holds {count}")


def read_component(stream, design, words, library):
    if len(words) < 3:
        raise stream.error("a component needs a name and a master")
    component = Component(unescape(words[1]), words[2])
    if library.find(component.master) is None:
        raise stream.error(f"component {words[1]} is of {words[2]}, which no LEF defines")
    for group in groups(stream, words, 3):
        key = group[0]
        if key not in COMPONENT_GROUPS:
            raise stream.error(f"unknown component group + {key}")
        if key in ("PLACED", "FIXED", "COVER"):
            placement(stream, group)
            component.status = key
            component.x, component.y = design.scale(stream, group[2]), design.scale(stream, group[3])
            component.orient = group[5]
        elif key == "HALO":
            values = group[2:] if len(group) > 1 and group[1] == "SOFT" else group[1:]
            if len(values) != 4:
                raise stream.error("+ HALO needs four values")
            component.halo = tuple(design.scale(stream, value) for value in values)
    design.components[component.name] = component


def read_port(stream, design, words):
    port = Port(unescape(words[1]))
    boxes, placed = [], None

    def close():
        if placed is not None:
            port.shapes.extend((layer, place_box(box, placed)) for layer, box in boxes)

    for group in groups(stream, words, 2):
        key = group[0]
        if key.startswith("ANTENNA"):
            continue
        if key not in PIN_GROUPS:
            raise stream.error(f"unknown pin group + {key}")
        if key == "NET":
            port.net = unescape(group[1])
        elif key == "SPECIAL":
            port.special = True
        elif key == "DIRECTION":
            port.direction = group[1]
        elif key == "USE":
            port.use = group[1]
        elif key == "PORT":
            close()
            boxes, placed = [], None
        elif key in ("LAYER", "POLYGON"):
            first = next((index for index, word in enumerate(group) if word == "("), None)
            if first is None:
                raise stream.error(f"+ {key} needs points")
            points = design.points(stream, group[first:])
            if key == "LAYER" and len(points) != 2:
                raise stream.error("+ LAYER needs two points")
            xs, ys = [x for x, _ in points], [y for _, y in points]
            boxes.append((group[1], [(min(xs), min(ys)), (max(xs), max(ys))]))
        elif key in ("PLACED", "FIXED", "COVER"):
            placement(stream, group)
            placed = (design.scale(stream, group[2]), design.scale(stream, group[3]), group[5])
        elif key == "VIA":
            design.points(stream, group[next(index for index, word in enumerate(group) if word == "("):])
    close()
    design.ports[port.name] = port


def place_box(box, placed):
    x, y, orient = placed
    a, b, c, d = ORIENTATIONS[orient]
    corners = [(a * px + b * py, c * px + d * py) for px, py in box]
    xs, ys = [px for px, _ in corners], [py for _, py in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def read_net(stream, design, words):
    name, connections, depth, current = unescape(words[1]), [], 0, []
    for word in words[2:]:
        if word == "(":
            depth, current = 1, []
        elif word == ")":
            if depth != 1 or len(current) < 2:
                raise stream.error(f"a connection of net {words[1]} needs '( instance pin )'")
            connections.append((unescape(current[0]), unescape(current[1])))
            depth = 0
        elif depth:
            current.append(word)
        elif word == "+":
            break
        elif word != "-":
            raise stream.error(f"net {words[1]}: unexpected {word!r}")
    design.nets[name] = connections


def read_blockage(stream, design, words):
    if words[1] != "PLACEMENT":
        return
    index = words.index("RECT") if "RECT" in words else None
    if index is None:
        raise stream.error("a placement blockage needs RECT")
    while index < len(words) and words[index] == "RECT":
        box = design.points(stream, words[index + 1:index + 9])
        design.placement_blockages.append(rectangle(stream, box))
        index += 9


# settings

def read_settings(paths):
    found, text = {}, ""
    for path in paths:
        text += Path(path).read_text() + "\n"
    for line in text.splitlines():
        match = re.fullmatch(r"\s*set\s+(\w+)\s+(.*?)\s*", line.split(";", 1)[0])
        if match and not match[2].startswith("["):
            found[match[1]] = match[2].strip("{}\"")
    halo = [re.search(rf"-halo_width_{axis}\s+([\d.]+)", text) for axis in "xy"]
    if all(halo):
        found["halo"] = f"{halo[0][1]} {halo[1][1]}"
    return found


# checks

class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed, self.open, self.stale = [], [], []

    def rule(self, name, passed, text):
        reason = self.pending.get(f"floorplan/{self.level}/{name}")
        if passed and reason is not None:
            self.stale.append(name)
            print(f"FAIL {name:<12} {text} [passes, but signoff/pending still lists it]")
        elif passed:
            print(f"PASS {name:<12} {text}")
        elif reason is not None:
            self.open.append(name)
            print(f"OPEN {name:<12} {text} [open: {reason}]")
        else:
            self.failed.append(name)
            print(f"FAIL {name:<12} {text}")


def read_pending(path):
    rows = {}
    if path is None:
        return rows
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def macro_area(box, core):
    width = min(box[2], core[2]) - max(box[0], core[0])
    height = min(box[3], core[3]) - max(box[1], core[1])
    return max(width, 0.0) * max(height, 0.0)


def footprint(component, library):
    macro = library.macros[component.master]
    width, height = macro.width, macro.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def is_fill(macro):
    return macro.kind.startswith("CORE SPACER") or re.match(r"^(DECAP|FILL)", macro.name)


def is_block(macro):
    return macro.kind.startswith("BLOCK")


def check_placed(report, design, library):
    unplaced = [component.name for component in design.components.values() if component.status == "UNPLACED"]
    report.rule("placed", not unplaced and bool(design.components),
                f"{len(design.components)} instances, {len(unplaced)} unplaced" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))


def check_utilization(report, design, library, target):
    if not design.rows:
        return report.rule("utilization", False, "the DEF has no rows, so the core is unknown")
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    cells = blocks = 0.0
    for component in design.components.values():
        macro = library.macros[component.master]
        if is_block(macro):
            blocks += macro_area(footprint(component, library), core)
        elif not is_fill(macro):
            cells += macro.width * macro.height
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocks
    if free <= 0:
        return report.rule("utilization", False, "the macros cover the core")
    share = 100.0 * cells / free
    text = f"{share:.1f}% ({cells:.0f} um2 of cells over {free:.0f} um2 of core less macros"
    if target is None:
        return report.rule("utilization", share <= TOP_UTILIZATION_MAX, text + f"; at most {TOP_UTILIZATION_MAX:.0f}%)")
    middle, half = target
    report.rule("utilization", abs(share - middle) <= half, text + f"; band {middle - half:.0f}% to {middle + half:.0f}%)")


def halo_of(component, settings):
    if component.halo is not None:
        return component.halo
    text = settings.get("halo")
    if not text:
        return None
    values = [float(value) for value in text.split()]
    if len(values) == 1:
        values *= 2
    return (values[0], values[1], values[0], values[1])


def check_keepouts(report, design, library, settings):
    blocks = [component for component in design.components.values() if is_block(library.macros[component.master])]
    if not blocks:
        return report.rule("keepout", False, "no macro is placed")
    zones, missing = [], []
    for component in blocks:
        halo = halo_of(component, settings)
        if halo is None:
            missing.append(component.name)
            continue
        box = footprint(component, library)
        zones.append((component.name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    if missing:
        return report.rule("keepout", False, f"no halo is stated for {len(missing)} macros, such as {missing[0]}")
    intruders = []
    for component in design.components.values():
        macro = library.macros[component.master]
        if is_block(macro) or component.status == "UNPLACED":
            continue
        box = footprint(component, library)
        for name, zone in zones:
            if box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]:
                intruders.append(f"{component.name} near {name}")
                break
    report.rule("keepout", not intruders, f"{len(zones)} macros, {len(intruders)} cells inside a halo"
                + (f": {', '.join(intruders[:3])}" if intruders else ""))


def edge_of(box, die):
    distances = {"W": box[0] - die[0], "E": die[2] - box[2], "S": box[1] - die[1], "N": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else None


def bounds(shapes):
    return (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
            max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))


def check_pins(report, design, level, top_rows):
    rules = LEVELS[level]
    die = design.die
    signal = [port for port in design.ports.values() if not port.special and port.use not in ("POWER", "GROUND")]
    if not signal:
        return report.rule("pins", False, "the DEF has no signal pins")
    wrong, unplaced = [], []
    for port in signal:
        if not port.shapes:
            unplaced.append(port.name)
            continue
        want = next((side for pattern, side in rules["pins"] if fnmatch.fnmatchcase(port.name, pattern)), None)
        if want is None:
            continue
        box = bounds(port.shapes)
        side = edge_of(box, die)
        if side != want:
            wrong.append(f"{port.name} on {side or 'no edge'}, not {want}")
            continue
        if port.name in rules["middle"]:
            length, middle = (die[3] - die[1], (box[1] + box[3]) / 2 - (die[1] + die[3]) / 2) if side in "EW" else (
                die[2] - die[0], (box[0] + box[2]) / 2 - (die[0] + die[2]) / 2)
            if abs(middle) > MIDDLE_SHARE * length:
                wrong.append(f"{port.name} {abs(middle):.1f} um from the middle of its edge")
        if top_rows and any(fnmatch.fnmatchcase(port.name, pattern) for pattern in rules["at_channel"]):
            low, high = top_rows["channel"]
            if not low - EDGE_TOLERANCE_UM <= (box[1] + box[3]) / 2 <= high + EDGE_TOLERANCE_UM:
                wrong.append(f"{port.name} outside the channel")
        if top_rows and any(fnmatch.fnmatchcase(port.name, pattern) for pattern in rules["at_spine"]):
            low, high = top_rows["spine"]
            if not low <= (box[0] + box[2]) / 2 <= high:
                wrong.append(f"{port.name} outside the spine")
    for name in rules["middle"] + (["core_clk"] if level == "hpr_top" else []):
        if name not in design.ports:
            wrong.append(f"{name} missing")
    text = f"{len(signal)} signal pins, {len(wrong)} misplaced, {len(unplaced)} unplaced"
    shown = wrong[:4] + unplaced[:2]
    report.rule("pins", not wrong and not unplaced, text + (f": {'; '.join(shown)}" if shown else ""))


def check_layers(report, design, library, level, settings):
    rules = LEVELS[level]
    order = library.layers
    if rules["max_layer"] not in order:
        return report.rule("layers", False, f"the LEF defines no routing layer {rules['max_layer']}")
    limit = order.index(rules["max_layer"])
    problems = []
    stated = settings.get("top_layer")
    if stated != rules["max_layer"]:
        problems.append(f"the flow's top_layer is {stated or 'unset'}, not {rules['max_layer']}")
    for port in design.ports.values():
        supply = port.special or port.use in ("POWER", "GROUND")
        for layer, _ in port.shapes:
            if layer not in order:
                problems.append(f"{port.name} on unknown layer {layer}")
            elif supply and rules["supply_layer"] and layer != rules["supply_layer"]:
                problems.append(f"supply pin {port.name} on {layer}, not {rules['supply_layer']}")
            elif not supply and order.index(layer) > limit:
                problems.append(f"{port.name} on {layer}")
    report.rule("layers", not problems, f"signal pins at most {rules['max_layer']}" + (f": {'; '.join(problems[:4])}" if problems else ""))


def facing(component, library):
    macro = library.macros[component.master]
    sides = {}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin.rects:
            gaps = {"W": x0, "E": macro.width - x1, "S": y0, "N": macro.height - y1}
            side = min(gaps, key=gaps.get)
            sides[side] = sides.get(side, 0) + 1
    if not sides:
        return None
    own = max(sides, key=sides.get)
    a, b, c, d = ORIENTATIONS[component.orient]
    vx, vy = SIDES[own]
    turned = (a * vx + b * vy, c * vx + d * vy)
    return next(side for side, vector in SIDES.items() if vector == turned)


def check_macros(report, design, library, level):
    rules = LEVELS[level]
    counts, problems = {}, []
    for component in design.components.values():
        if is_block(library.macros[component.master]):
            counts[component.master] = counts.get(component.master, 0) + 1
    for master, wanted in rules["macros"].items():
        if counts.get(master, 0) != wanted:
            problems.append(f"{counts.get(master, 0)} of {master}, not {wanted}")
    found = ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "no macro"
    report.rule("macros", not problems, found + (f": {'; '.join(problems)}" if problems else ""))


def check_orientation(report, design, library, level):
    rules = LEVELS[level]
    judged, problems = 0, []
    for component in design.components.values():
        if not is_block(library.macros[component.master]):
            continue
        for master, pattern, sides in rules["facing"]:
            if component.master == master and fnmatch.fnmatchcase(component.name, pattern):
                judged += 1
                side = facing(component, library)
                if side is None or side not in sides:
                    problems.append(f"{component.name} ({component.orient}) faces {side}, not {'/'.join(sides)}")
        for pattern, orient in rules["orientation"]:
            if component.name.rsplit("/", 1)[-1] == pattern:
                judged += 1
                if component.orient != orient:
                    problems.append(f"{component.name} is {component.orient}, not {orient}")
    report.rule("orientation", judged > 0 and not problems, f"{judged} macros judged"
                + (f": {'; '.join(problems[:4])}" if problems else ""))


def side_of_rect(macro, rect, orient):
    x0, y0, x1, y1 = rect
    gaps = {"W": x0, "E": macro.width - x1, "S": y0, "N": macro.height - y1}
    a, b, c, d = ORIENTATIONS[orient]
    vx, vy = SIDES[min(gaps, key=gaps.get)]
    turned = (a * vx + b * vy, c * vx + d * vy)
    return next(side for side, vector in SIDES.items() if vector == turned)


def check_links(report, design, library, level):
    # each slice's pins toward the top face the spine: east in the west column, west in the east one
    patterns = LEVELS[level]["links"]
    judged, problems = 0, []
    for component in design.components.values():
        match = re.search(r"(?:^|/)u_slice([0-3])$", component.name)
        if not match or component.master != "hpr_slice":
            continue
        spine = "E" if int(match[1]) in (0, 2) else "W"
        macro = library.macros[component.master]
        for name, pin in sorted(macro.pins.items()):
            if pin.use in ("POWER", "GROUND") or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            judged += 1
            sides = {side_of_rect(macro, rect, component.orient) for _, rect in pin.rects}
            if sides != {spine}:
                problems.append(f"{component.name}/{name} faces {'/'.join(sorted(sides)) or 'nothing'}, not {spine}")
    report.rule("links", judged > 0 and not problems, f"{judged} slice pins toward the top judged"
                + (f": {len(problems)} away from the spine, such as {'; '.join(problems[:3])}" if problems else ""))


def top_rows(report, design, library):
    slices = {}
    for component in design.components.values():
        match = re.search(r"(?:^|/)u_slice([0-3])$", component.name)
        if match and component.master == "hpr_slice":
            slices[int(match[1])] = footprint(component, library)
    if len(slices) != 4:
        report.rule("slices", False, f"{len(slices)} slices placed, not 4")
        return None
    die, problems = design.die, []
    south, north = max(slices[0][3], slices[1][3]), min(slices[2][1], slices[3][1])
    if abs(slices[0][1] - slices[1][1]) > 1e-3 or abs(slices[2][1] - slices[3][1]) > 1e-3:
        problems.append("the slices of a row do not line up")
    if not slices[0][2] <= slices[1][0] or not slices[2][2] <= slices[3][0]:
        problems.append("slices 1 and 3 do not stand east of slices 0 and 2")
    strips = (min(slices[0][1], slices[1][1]) - die[1], die[3] - max(slices[2][3], slices[3][3]))
    if not all(STRIP_UM[0] <= strip <= STRIP_UM[1] for strip in strips):
        problems.append(f"strips of {strips[0]:.1f} and {strips[1]:.1f} um, not {STRIP_UM[0]:.0f} to {STRIP_UM[1]:.0f}")
    if not 0 < north - south <= CHANNEL_MAX_UM:
        problems.append(f"channel of {north - south:.1f} um")
    spine = (max(slices[0][2], slices[2][2]), min(slices[1][0], slices[3][0]))
    report.rule("slices", not problems, f"strips {strips[0]:.1f} and {strips[1]:.1f} um, channel {north - south:.1f} um, "
                f"spine {spine[1] - spine[0]:.1f} um" + (f": {'; '.join(problems)}" if problems else ""))
    return {"channel": (south, north), "spine": spine}


def connections(design):
    by_pin = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            by_pin[(instance, pin)] = net
    return by_pin


def signal_pins(library, component, direction):
    macro = library.macros[component.master]
    return [name for name, pin in macro.pins.items() if pin.direction == direction and pin.use not in ("POWER", "GROUND")]


def follow(design, library, by_pin, net, wanted):
    # through buffers and inverters
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
                continue
            component = design.components.get(instance)
            if component is None:
                continue
            if wanted(component, pin):
                found.append((instance, pin))
            elif REPEATER.match(component.master) and pin in signal_pins(library, component, "INPUT"):
                waiting += [by_pin.get((instance, out)) for out in signal_pins(library, component, "OUTPUT") if by_pin.get((instance, out))]
    return found


def check_scan(report, design, library, level, settings):
    rules = LEVELS[level]
    excluded = settings.get("scan_exclude", "").split()
    plain, scan = [], {}
    for component in design.components.values():
        if PLAIN_FLOP.match(component.master) and not any(fnmatch.fnmatchcase(component.name, pattern) for pattern in excluded):
            plain.append(component.name)
        if SCAN_FLOP.match(component.master):
            scan[component.name] = component
    report.rule("scanflops", not plain and bool(scan), f"{len(scan)} scan flops, {len(plain)} plain flops not excluded"
                + (f": {', '.join(plain[:3])}" if plain else ""))

    by_pin = connections(design)
    through = rules["through"]

    def stop(component, pin):
        if component.name in scan:
            return pin == "SI"
        return through is not None and component.master == through[0] and pin.startswith("scan_in")

    chained, problems, lengths = set(), [], []
    if settings.get("scan_chains") != str(rules["own_chains"]):
        problems.append(f"the flow stitches {settings.get('scan_chains', 'no')} chains of its own, not {rules['own_chains']}")
    for chain in range(rules["chains"]):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        length, steps = 0, 0
        while True:
            steps += 1
            if net is None or steps > len(scan) + 16:
                problems.append(f"chain {chain} is open after {length} flops")
                break
            reached = follow(design, library, by_pin, net, stop)
            ends = [pin for instance, pin in reached if instance == "PIN" and pin.startswith("scan_out")]
            onward = [(instance, pin) for instance, pin in reached if instance != "PIN"]
            if ends and not onward:
                if ends != [f"scan_out[{chain}]"]:
                    problems.append(f"chain {chain} ends at {', '.join(ends)}")
                break
            if len(onward) != 1 or ends:
                problems.append(f"chain {chain} forks after {length} flops")
                break
            instance, pin = onward[0]
            component = design.components[instance]
            if instance in scan:
                if instance in chained:
                    problems.append(f"chain {chain} meets {instance} twice")
                    break
                chained.add(instance)
                length += 1
                outputs = [by_pin.get((instance, name)) for name in signal_pins(library, component, "OUTPUT")]
            else:
                slice_chain = int(re.search(r"\[(\d+)\]", pin)[1]) if re.search(r"\[(\d+)\]", pin) else -1
                if chain // through[1] != int(re.search(r"(\d+)$", instance)[1]) or chain % through[1] != slice_chain:
                    problems.append(f"chain {chain} enters {instance} at {pin}")
                    break
                outputs = [by_pin.get((instance, f"scan_out[{slice_chain}]"))]
            outputs = [net for net in outputs if net]
            if len(outputs) != 1:
                problems.append(f"chain {chain} has no single output at {instance}")
                break
            net = outputs[0]
        lengths.append(length)
    loose = [name for name in scan if name not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")

    enable = by_pin.get(("PIN", "scan_en"))
    driven = {instance for instance, _ in follow(design, library, by_pin, enable, lambda component, pin: pin == "SE")} if enable else set()
    undriven = [name for name in scan if name not in driven]
    if undriven:
        problems.append(f"{len(undriven)} scan flops whose SE scan_en does not drive, such as {undriven[0]}")
    own = [length for length in lengths if length]
    spread = f"{min(own)} to {max(own)} flops" if own else "no flops"
    report.rule("chains", not problems, f"{rules['chains']} chains of {spread}" + (f": {'; '.join(problems[:4])}" if problems else ""))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Holds a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--settings", action="append", required=True, help="the flow's settings and floorplan for the level")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a hardened block's")
    parser.add_argument("--pending", help="the pending list, whose rows floorplan/LEVEL/RULE keep a miss open")
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    args = parser.parse_args(argv)

    try:
        report = Report(args.level, read_pending(args.pending))
        settings = read_settings(args.settings)
        folder = Path(args.lef_dir)
        library = Library([folder] + [Path(path).parent for path in args.lef])
        base = sorted(folder.glob("asap7_tech_*.lef")) + sorted(folder.glob("asap7sc7p5t_28_*.lef"))
        if not base:
            raise ParseError(f"{folder}: no technology or cell LEF")
        for path in base + [Path(path) for path in args.lef]:
            library.read(path)
        design = read_def(args.def_file, library)
        if design.die is None:
            raise ParseError(f"{args.def_file}: no DIEAREA")
    except (ParseError, OSError) as error:
        print(f"FAIL parse        {error}")
        print("FLOORPLAN FAIL: the inputs could not be read")
        return 1

    print(f"{design.name}: {args.def_file}")
    check_placed(report, design, library)
    check_utilization(report, design, library, LEVELS[args.level]["utilization"])
    check_keepouts(report, design, library, settings)
    rows = top_rows(report, design, library) if args.level == "hpr_top" else None
    check_pins(report, design, args.level, rows)
    if LEVELS[args.level]["links"]:
        check_links(report, design, library, args.level)
    check_macros(report, design, library, args.level)
    check_orientation(report, design, library, args.level)
    check_layers(report, design, library, args.level, settings)
    check_scan(report, design, library, args.level, settings)
    if report.failed or report.stale:
        print(f"FLOORPLAN FAIL: {', '.join(report.failed + report.stale)}")
        return 1
    if report.open:
        print(f"FLOORPLAN OPEN: {', '.join(report.open)}")
        return 0
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
