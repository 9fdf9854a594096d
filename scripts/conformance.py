#!/usr/bin/env python3
# Conformance report

import argparse
import bisect
import math
import re
import sys
import time
from collections import defaultdict

NAME = "CONFORMANCE"

# manufacturability rules
CLOCK_LAYERS = ("M6", "M7")
PIN_ACCESS_LAYERS = ("M1", "M2", "M3", "M4", "M5")
PIN_ACCESS_REACH_UM = 1.0
PADDING_SITES = 1
PADDING_MIN_PINS = 5
RESERVED_LAYER = "M7"
RESERVED_PERIOD = 4

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


def say(message):
    print(f"conformance: {message}", flush=True)


# read the LEF

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')


def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


def read_shapes(tokens, index, path, owner):
    """Read LAYER, RECT and POLYGON statements up to END; return (shapes, index)."""
    shapes = []
    layer = None
    while tokens[index] != "END":
        keyword = tokens[index]
        if keyword == "LAYER":
            layer = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif keyword in ("RECT", "POLYGON"):
            end = index
            while tokens[end] != ";":
                end += 1
            values = [token for token in tokens[index + 1:end] if token not in ("MASK", "ITERATE")]
            if keyword == "RECT" and tokens[index + 1] == "MASK":
                values = values[1:]
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                raise CheckError(f"{path}: unreadable {keyword} in {owner}")
            if layer is None or len(numbers) < 4 or len(numbers) % 2:
                raise CheckError(f"{path}: unreadable {keyword} in {owner}")
            xs = numbers[0::2]
            ys = numbers[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = end + 1
        else:
            index = skip_statement(tokens, index)
    return shapes, index + 1


def read_lef(paths, library):
    for path in paths:
        tokens = lef_tokens(path)
        tokens.append("END")
        tokens.append("LIBRARY")
        index = 0
        while index < len(tokens):
            keyword = tokens[index]
            if keyword == "END" and tokens[index + 1] == "LIBRARY":
                break
            if keyword == "LAYER":
                name = tokens[index + 1]
                index += 2
                layer = library["layers"].setdefault(name, {})
                while not (tokens[index] == "END" and tokens[index + 1] == name):
                    if tokens[index] in ("TYPE", "WIDTH") and tokens[index + 2] == ";":
                        layer[tokens[index].lower()] = tokens[index + 1]
                    index = skip_statement(tokens, index)
                index += 2
            elif keyword == "VIA":
                name = tokens[index + 1]
                index += 2
                if tokens[index] in ("DEFAULT", "Default", "GENERATED"):
                    index += 1
                shapes, index = read_shapes(tokens, index, path, f"via {name}")
                if tokens[index] == name:
                    index += 1
                library["vias"][name] = shapes
            elif keyword == "MACRO":
                name = tokens[index + 1]
                index = read_macro(tokens, index + 2, name, path, library)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = skip_block(tokens, index + 1, keyword)
            elif keyword == "BEGINEXT":
                index = skip_block(tokens, index + 1, "ENDEXT") - 1
            else:
                index = skip_statement(tokens, index)


def read_macro(tokens, index, name, path, library):
    macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword == "CLASS":
            end = index
            while tokens[end] != ";":
                end += 1
            macro["class"] = " ".join(tokens[index + 1:end])
            index = end + 1
        elif keyword == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = skip_statement(tokens, index)
        elif keyword == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = skip_statement(tokens, index)
        elif keyword == "PIN":
            pin_name = tokens[index + 1]
            index += 2
            pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
            while not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                if tokens[index] == "PORT":
                    shapes, index = read_shapes(tokens, index + 1, path, f"{name}/{pin_name}")
                    pin["shapes"].extend(shapes)
                elif tokens[index] in ("DIRECTION", "USE"):
                    pin[tokens[index].lower()] = tokens[index + 1]
                    index = skip_statement(tokens, index)
                else:
                    index = skip_statement(tokens, index)
            macro["pins"][pin_name] = pin
            index += 2
        elif keyword == "OBS":
            _, index = read_shapes(tokens, index + 1, path, f"{name} OBS")
        else:
            index = skip_statement(tokens, index)
    if macro["size"] is None or macro["class"] is None:
        raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
    library["macros"][name] = macro
    return index + 2


# place shapes

def orient_box(box, orient, width, height):
    """Place a box given in the master's frame into an instance of that orient at (0, 0)."""
    x1, y1, x2, y2 = box
    if orient == "N":
        return (x1, y1, x2, y2)
    if orient == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    if orient == "FN":
        return (width - x2, y1, width - x1, y2)
    if orient == "FS":
        return (x1, height - y2, x2, height - y1)
    if orient == "W":
        return (height - y2, x1, height - y1, x2)
    if orient == "E":
        return (y1, width - x2, y2, width - x1)
    if orient == "FW":
        return (y1, x1, y2, x2)
    if orient == "FE":
        return (height - y2, width - x2, height - y1, width - x1)
    raise CheckError(f"unknown orientation {orient}")


def rotate_box(box, orient):
    """Turn a box about the origin, as DEF places a via or a pin shape."""
    x1, y1, x2, y2 = box
    points = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in points:
        if orient == "N":
            turned.append((x, y))
        elif orient == "S":
            turned.append((-x, -y))
        elif orient == "W":
            turned.append((-y, x))
        elif orient == "E":
            turned.append((y, -x))
        elif orient == "FN":
            turned.append((-x, y))
        elif orient == "FS":
            turned.append((x, -y))
        elif orient == "FW":
            turned.append((y, x))
        elif orient == "FE":
            turned.append((-y, -x))
        else:
            raise CheckError(f"unknown orientation {orient}")
    xs = [point[0] for point in turned]
    ys = [point[1] for point in turned]
    return (min(xs), min(ys), max(xs), max(ys))


def inside(box, area):
    return box[0] >= area[0] and box[1] >= area[1] and box[2] <= area[2] and box[3] <= area[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# read the DEF

class DefReader:
    """Hand out DEF lines and whole statements, keeping the byte offset and line number."""

    def __init__(self, path):
        try:
            self.handle = open(path, "rb")
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.offset = 0
        self.line = 0

    def seek(self, offset, line):
        self.handle.seek(offset)
        self.offset = offset
        self.line = line - 1

    def next_line(self):
        raw = self.handle.readline()
        if not raw:
            return None
        self.offset += len(raw)
        self.line += 1
        return raw.decode("ascii", "replace").strip()

    def statement(self):
        """Return (offset, line, tokens) of the next statement, or of an END line."""
        parts = []
        start = None
        first = None
        while True:
            here = self.offset
            text = self.next_line()
            if text is None:
                raise CheckError("the DEF ends inside a section")
            if not parts and (not text or text.startswith("#")):
                continue
            if start is None:
                start, first = here, self.line
            if not parts and text.split()[0] == "END":
                return start, first, text.split()
            parts.append(text)
            if text.endswith(";"):
                tokens = " ".join(parts).split()
                if tokens[-1] != ";":
                    tokens[-1] = tokens[-1][:-1]
                    tokens.append(";")
                return start, first, tokens

    def section(self, name):
        while True:
            start, line, tokens = self.statement()
            if tokens[0] == "END":
                if len(tokens) < 2 or tokens[1] != name:
                    raise CheckError(f"DEF line {line}: the {name} section ends with END {' '.join(tokens[1:])}")
                return
            yield start, line, tokens


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.tracks = {}
        self.row_step = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed_nets = 0


def parse_point(tokens, index, previous, line):
    """Read '( x y [ext] )' with '*' for a repeated coordinate; return (x, y, ext, index)."""
    if tokens[index] != "(":
        raise CheckError(f"DEF line {line}: expected a point, found {tokens[index]}")
    try:
        end = tokens.index(")", index)
    except ValueError:
        raise CheckError(f"DEF line {line}: unclosed point")
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise CheckError(f"DEF line {line}: unreadable point ( {' '.join(values)} )")
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        ext = int(values[2]) if len(values) == 3 else None
    except (TypeError, ValueError):
        raise CheckError(f"DEF line {line}: unreadable point ( {' '.join(values)} )")
    return x, y, ext, end + 1


def read_def_vias(design, reader):
    for _, line, tokens in reader.section("VIAS"):
        if tokens[0] != "-":
            raise CheckError(f"DEF line {line}: unreadable via statement")
        name = tokens[1]
        shapes = []
        fields = {}
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise CheckError(f"DEF line {line}: unreadable via {name}")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "RECT":
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                x1, y1, _, index = parse_point(tokens, index, None, line)
                x2, y2, _, index = parse_point(tokens, index, None, line)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "POLYGON":
                layer = tokens[index]
                index += 1
                xs, ys = [], []
                previous = None
                while tokens[index] == "(":
                    x, y, _, index = parse_point(tokens, index, previous, line)
                    previous = (x, y)
                    xs.append(x)
                    ys.append(y)
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            else:
                values = []
                while tokens[index] not in ("+", ";"):
                    values.append(tokens[index])
                    index += 1
                fields[keyword] = values
        if "VIARULE" in fields:
            shapes = generated_via(fields, name, line)
        if not shapes:
            raise CheckError(f"DEF line {line}: via {name} has no shapes")
        design.vias[name] = shapes


def generated_via(fields, name, line):
    try:
        cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(v) for v in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
        rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise CheckError(f"DEF line {line}: generated via {name} lacks a field that its shape needs")
    if "PATTERN" in fields:
        raise CheckError(f"DEF line {line}: generated via {name} has a cut PATTERN, which this check cannot draw")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    cuts = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
    lower = (cuts[0] - bottom_x + offsets[0], cuts[1] - bottom_y + offsets[1],
             cuts[2] + bottom_x + offsets[0], cuts[3] + bottom_y + offsets[1])
    upper = (cuts[0] - top_x + offsets[2], cuts[1] - top_y + offsets[3],
             cuts[2] + top_x + offsets[2], cuts[3] + top_y + offsets[3])
    return [(bottom, *lower), (cut, *cuts), (top, *upper)]


def read_def_rules(design, reader):
    for _, line, tokens in reader.section("NONDEFAULTRULES"):
        if tokens[0] != "-":
            raise CheckError(f"DEF line {line}: unreadable rule")
        widths = {}
        for index in range(2, len(tokens) - 3):
            if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                if tokens[index + 3] == "WIDTH":
                    widths[layer] = int(tokens[index + 4])
        design.rules[tokens[1]] = widths


def read_def_components(design, reader):
    for _, line, tokens in reader.section("COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 4:
            raise CheckError(f"DEF line {line}: unreadable component")
        name, master = tokens[1], tokens[2]
        status = None
        position = None
        orient = None
        index = 3
        while tokens[index] != ";":
            if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
                status = tokens[index + 1]
                x, y, _, index = parse_point(tokens, index + 2, None, line)
                position = (x, y)
                orient = tokens[index]
                if orient not in ORIENTS:
                    raise CheckError(f"DEF line {line}: {name} has orientation {orient}")
                index += 1
            elif tokens[index] == "+" and tokens[index + 1] == "UNPLACED":
                status = "UNPLACED"
                index += 2
            else:
                index += 1
        design.components[name] = (master, status, position, orient)


PIN_SKIPPED = {"POLYGON", "VIA", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR", "MUSTJOIN", "ANTENNAMODEL",
               "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
               "ANTENNAPINMAXCUTCAR"}


def read_def_pins(design, reader):
    for _, line, tokens in reader.section("PINS"):
        if tokens[0] != "-":
            raise CheckError(f"DEF line {line}: unreadable pin")
        name = tokens[1]
        pin = {"net": None, "use": "SIGNAL", "direction": None, "ports": []}
        port = None
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise CheckError(f"DEF line {line}: unreadable pin {name} at {tokens[index]}")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("NET", "USE", "DIRECTION"):
                pin[keyword.lower()] = tokens[index]
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                port = {"shapes": [], "position": None, "orient": "N"}
                pin["ports"].append(port)
            elif keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "position": None, "orient": "N"}
                    pin["ports"].append(port)
                if keyword == "LAYER":
                    layer = tokens[index]
                    index += 1
                    while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    x1, y1, _, index = parse_point(tokens, index, None, line)
                    x2, y2, _, index = parse_point(tokens, index, None, line)
                    port["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    x, y, _, index = parse_point(tokens, index, None, line)
                    port["position"] = (x, y)
                    port["orient"] = tokens[index]
                    if tokens[index] not in ORIENTS:
                        raise CheckError(f"DEF line {line}: pin {name} has orientation {tokens[index]}")
                    index += 1
            elif keyword in PIN_SKIPPED:
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                raise CheckError(f"DEF line {line}: pin {name} has an unknown field {keyword}")
        design.pins[name] = pin


def read_def(path, on_net=None):
    """Read the sections that the checks use. NETS keeps each net's connections and where its statement starts."""
    design = Design()
    reader = DefReader(path)
    skipped = ("SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "STYLES", "PROPERTYDEFINITIONS",
               "SCANCHAINS", "SLOTS", "PINPROPERTIES")
    with reader.handle:
        while True:
            text = reader.next_line()
            if text is None:
                raise CheckError("the DEF has no END DESIGN")
            if not text or text.startswith("#"):
                continue
            words = text.split()
            keyword = words[0]
            if keyword == "UNITS":
                design.dbu = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"DEF line {reader.line}: the die is not a rectangle")
                design.die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif keyword == "TRACKS":
                if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or "LAYER" not in words:
                    raise CheckError(f"DEF line {reader.line}: unreadable TRACKS")
                for layer in words[words.index("LAYER") + 1:]:
                    if layer != ";":
                        design.tracks.setdefault((layer, words[1]), (int(words[2]), int(words[4]), int(words[6])))
            elif keyword == "ROW":
                if "STEP" in words and design.row_step is None and int(words[words.index("STEP") + 1]) > 0:
                    design.row_step = int(words[words.index("STEP") + 1])
            elif keyword == "VIAS":
                read_def_vias(design, reader)
            elif keyword == "NONDEFAULTRULES":
                read_def_rules(design, reader)
            elif keyword == "COMPONENTS":
                read_def_components(design, reader)
            elif keyword == "PINS":
                read_def_pins(design, reader)
            elif keyword == "NETS":
                for start, line, tokens in reader.section("NETS"):
                    read_net(design, start, line, tokens, on_net)
            elif keyword in skipped or keyword == "BEGINEXT":
                end = "ENDEXT" if keyword == "BEGINEXT" else keyword
                while True:
                    text = reader.next_line()
                    if text is None:
                        raise CheckError(f"the {keyword} section has no END")
                    words = text.split()
                    if words and (words[0] == end or words[0] == "END" and words[1:2] == [end]):
                        break
            elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                             "GCELLGRID", "COMPONENTMASKSHIFT"):
                pass
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            else:
                raise CheckError(f"DEF line {reader.line}: unknown statement {keyword}")
    for what, value in (("UNITS", design.dbu), ("DIEAREA", design.die), ("ROW", design.row_step)):
        if value is None:
            raise CheckError(f"the DEF has no {what}")
    if not design.components:
        raise CheckError("the DEF has no COMPONENTS")
    return design


def read_net(design, start, line, tokens, on_net):
    if tokens[0] != "-":
        raise CheckError(f"DEF line {line}: unreadable net")
    name = tokens[1]
    connections = []
    index = 2
    while tokens[index] == "(":
        end = tokens.index(")", index)
        words = [word for word in tokens[index + 1:end] if word not in ("+", "SYNTHESIZED")]
        if len(words) != 2:
            raise CheckError(f"DEF line {line}: unreadable connection in net {name}")
        connections.append((words[0], words[1]))
        index = end + 1
    use = "SIGNAL"
    routed = False
    while tokens[index] != ";":
        if tokens[index] == "+" and tokens[index + 1] == "USE":
            use = tokens[index + 2]
        elif tokens[index] in ("ROUTED", "FIXED", "COVER"):
            routed = True
        index += 1
    design.nets[name] = (connections, use, routed, start, line)
    if routed:
        design.routed_nets += 1
        if on_net is not None:
            on_net(design, name, use, tokens, line)


def net_tokens(path, design, name):
    reader = DefReader(path)
    with reader.handle:
        start, line = design.nets[name][3:5]
        reader.seek(start, line)
        return reader.statement()[2], line


class Router:
    """Turn the routing of a net statement into shapes: (kind, metal layers, box or placed via boxes)."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.widths = {}
        for name, layer in library["layers"].items():
            if layer.get("type") == "ROUTING":
                if "width" not in layer:
                    raise CheckError(f"routing layer {name} has no WIDTH")
                self.widths[name] = round(float(layer["width"]) * design.dbu)
        self.via_cache = {}

    def width(self, layer, rule):
        if rule is not None and layer in self.design.rules[rule]:
            return self.design.rules[rule][layer]
        return self.widths[layer]

    def via(self, name, line):
        if name not in self.via_cache:
            if name in self.design.vias:
                boxes = self.design.vias[name]
            elif name in self.library["vias"]:
                dbu = self.design.dbu
                boxes = [(layer, round(x1 * dbu), round(y1 * dbu), round(x2 * dbu), round(y2 * dbu))
                         for layer, x1, y1, x2, y2 in self.library["vias"][name]]
            else:
                raise CheckError(f"DEF line {line}: unknown via {name}")
            metals = sorted({box[0] for box in boxes if self.library["layers"].get(box[0], {}).get("type") == "ROUTING"})
            if not metals:
                raise CheckError(f"DEF line {line}: via {name} has no metal layer")
            self.via_cache[name] = (boxes, tuple(metals))
        return self.via_cache[name]

    def shapes(self, tokens, line):
        name = tokens[1]
        rule = None
        for index in range(len(tokens) - 2):
            if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                if rule not in self.design.rules:
                    raise CheckError(f"DEF line {line}: net {name} names an unknown rule {rule}")
        shapes = []
        index = 2
        while tokens[index] != ";":
            if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index = self.path(tokens, index + 2, name, rule, line, shapes)
            elif tokens[index] == "NEW":
                index = self.path(tokens, index + 1, name, rule, line, shapes)
            else:
                index += 1
        return shapes

    def path(self, tokens, index, net, rule, line, shapes):
        layer = tokens[index]
        index += 1
        if layer not in self.widths:
            raise CheckError(f"DEF line {line}: net {net} routes on unknown layer {layer}")
        path_rule = rule
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "STYLE":
                raise CheckError(f"DEF line {line}: net {net} uses a wire STYLE, which this check cannot draw")
            if tokens[index] == "TAPER":
                path_rule = None
                index += 1
            else:
                path_rule = tokens[index + 1]
                if path_rule not in self.design.rules:
                    raise CheckError(f"DEF line {line}: net {net} names an unknown rule {path_rule}")
                index += 2
        half = self.width(layer, path_rule) / 2
        previous = None
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                x, y, ext, index = parse_point(tokens, index, previous, line)
                extension = half if ext is None else ext
                if previous is not None and previous[3]:
                    px, py, pext = previous[0], previous[1], previous[2]
                    if px != x and py != y:
                        raise CheckError(f"DEF line {line}: net {net} has a diagonal wire")
                    if px == x and py == y:
                        box = (x - extension, y - extension, x + extension, y + extension)
                    elif py == y:
                        low, high = ((px, pext), (x, extension)) if px < x else ((x, extension), (px, pext))
                        box = (low[0] - low[1], y - half, high[0] + high[1], y + half)
                    else:
                        low, high = ((py, pext), (y, extension)) if py < y else ((y, extension), (py, pext))
                        box = (x - half, low[0] - low[1], x + half, high[0] + high[1])
                    shapes.append(("wire", (layer,), box))
                previous = (x, y, extension, True)
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise CheckError(f"DEF line {line}: net {net} has an unreadable RECT")
                try:
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                except ValueError:
                    raise CheckError(f"DEF line {line}: net {net} has an unreadable RECT")
                shapes.append(("patch", (layer,), (previous[0] + dx1, previous[1] + dy1,
                                                   previous[0] + dx2, previous[1] + dy2)))
                index += 7
            elif token == "VIRTUAL":
                x, y, _, index = parse_point(tokens, index + 1, previous, line)
                previous = (x, y, half, False)
            else:
                if previous is None:
                    raise CheckError(f"DEF line {line}: net {net} has a via {token} with no point")
                index += 1
                orient = "N"
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                boxes, metals = self.via(token, line)
                placed = []
                for via_layer, x1, y1, x2, y2 in boxes:
                    box = rotate_box((x1, y1, x2, y2), orient)
                    placed.append((via_layer, (previous[0] + box[0], previous[1] + box[1],
                                               previous[0] + box[2], previous[1] + box[3])))
                shapes.append(("via", metals, placed))
                # the path goes on from the via's other metal layer
                other = [metal for metal in metals if metal != layer]
                if other and layer in metals:
                    layer = other[0]
                    half = self.width(layer, path_rule) / 2
                previous = (previous[0], previous[1], half, True)
        return index


# trace the clocks

def master_kind(macro):
    """Sort a master into macro, register, gate, repeater or logic."""
    if macro["class"].startswith("BLOCK"):
        return "macro"
    pins = macro["pins"]
    if any(pin["use"] == "CLOCK" for pin in pins.values()):
        return "gate" if "GCLK" in pins else "register"
    signal = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
    inputs = sum(1 for pin in signal if pin["direction"] == "INPUT")
    outputs = sum(1 for pin in signal if pin["direction"] == "OUTPUT")
    return "repeater" if inputs == 1 and outputs == 1 and len(signal) == 2 else "logic"


def trace_clock(design, library, port, instance_nets):
    """Follow a clock from its port through repeaters and clock gates; return {net: is leaf} and odd loads."""
    start = [pin["net"] for name, pin in design.pins.items() if name == port]
    if len(start) != 1 or start[0] not in design.nets:
        raise CheckError(f"clock port {port} has no net in the DEF")
    found = {}
    odd = []
    queue = [start[0]]
    while queue:
        net_name = queue.pop()
        if net_name in found:
            continue
        leaf = False
        for instance, pin in design.nets[net_name][0]:
            if instance == "PIN":
                continue
            master_name = design.components[instance][0]
            macro = library["macros"].get(master_name)
            if macro is None:
                raise CheckError(f"{instance} is a {master_name}, which no LEF defines")
            lef_pin = macro["pins"].get(pin)
            if lef_pin is None:
                raise CheckError(f"{master_name} has no pin {pin}")
            if lef_pin["direction"] == "OUTPUT":
                continue
            kind = master_kind(macro)
            if kind == "macro" or kind in ("register", "gate") and lef_pin["use"] == "CLOCK":
                leaf = True
                if kind == "gate":
                    queue.extend(net for out_pin, net in instance_nets[instance] if out_pin == "GCLK")
            elif kind == "repeater":
                queue.extend(net for out_pin, net in instance_nets[instance]
                             if macro["pins"][out_pin]["direction"] == "OUTPUT")
            else:
                odd.append(f"{instance}/{pin}")
        found[net_name] = leaf
    return found, odd


def pin_boxes(design, library, net_name):
    boxes = []
    for instance, pin in design.nets[net_name][0]:
        if instance == "PIN":
            for port in design.pins[pin]["ports"]:
                if port["position"] is None:
                    continue
                for _, x1, y1, x2, y2 in port["shapes"]:
                    box = rotate_box((x1, y1, x2, y2), port["orient"])
                    boxes.append((box[0] + port["position"][0], box[1] + port["position"][1],
                                  box[2] + port["position"][0], box[3] + port["position"][1]))
            continue
        master_name, _, position, orient = design.components[instance]
        macro = library["macros"][master_name]
        shapes = macro["pins"][pin]["shapes"]
        if not shapes or position is None:
            continue
        dbu = design.dbu
        width = round(macro["size"][0] * dbu)
        height = round(macro["size"][1] * dbu)
        origin = macro["origin"]
        local = union([(round((x1 + origin[0]) * dbu), round((y1 + origin[1]) * dbu),
                        round((x2 + origin[0]) * dbu), round((y2 + origin[1]) * dbu))
                       for _, x1, y1, x2, y2 in shapes])
        box = orient_box(local, orient, width, height)
        boxes.append((box[0] + position[0], box[1] + position[1], box[2] + position[0], box[3] + position[1]))
    return boxes


# apply the rules

def check_clock_layers(design, library, router, path, clocks):
    """Count the shapes of each clock net above the leaves that lie off M6 and M7 and are no pin access."""
    reach = round(PIN_ACCESS_REACH_UM * design.dbu)
    instance_nets = defaultdict(list)
    for net_name, net in design.nets.items():
        for instance, pin in net[0]:
            if instance != "PIN":
                instance_nets[instance].append((pin, net_name))
    misses = {}
    checked = 0
    unrouted = []
    for clock in clocks:
        nets, odd = trace_clock(design, library, clock, instance_nets)
        trunk = sorted(name for name, leaf in nets.items() if not leaf)
        say(f"{clock}: {len(nets)} clock nets, {len(trunk)} above the leaf buffers, {len(nets) - len(trunk)} leaf nets")
        for load in odd[:5]:
            say(f"{clock}: note, the clock reaches {load}, which is no clock pin and no repeater")
        for name in trunk:
            connections, _, routed = design.nets[name][:3]
            if not routed:
                if len(connections) > 1:
                    unrouted.append(name)
                continue
            checked += 1
            pins = [grow(box, reach) for box in pin_boxes(design, library, name)]
            tokens, line = net_tokens(path, design, name)
            count = 0
            for kind, layers, geometry in router.shapes(tokens, line):
                if all(layer in CLOCK_LAYERS for layer in layers):
                    continue
                if any(layer not in PIN_ACCESS_LAYERS + CLOCK_LAYERS for layer in layers):
                    count += 1
                    continue
                box = union([placed for _, placed in geometry]) if kind == "via" else geometry
                if not any(inside(box, area) for area in pins):
                    count += 1
            if count:
                misses[name] = count
    return misses, checked, unrouted


def needs_padding(macro):
    """Tell whether a master has five or more non-supply pins, or is a scan flop or a clock gate."""
    if macro["class"] != "CORE":
        return False
    pins = macro["pins"]
    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    kind = master_kind(macro)
    scan_flop = kind == "register" and "SI" in pins and "SE" in pins
    return signal >= PADDING_MIN_PINS or scan_flop or kind == "gate"


def check_padding(design, library):
    """List the sides of padded cells that have another cell's body within one site."""
    site = design.row_step * PADDING_SITES
    rows = defaultdict(list)
    macros = []
    padded = []
    unplaced = 0
    dbu = design.dbu
    for name, (master_name, status, position, orient) in design.components.items():
        macro = library["macros"].get(master_name)
        if macro is None:
            raise CheckError(f"{name} is a {master_name}, which no LEF defines")
        if position is None:
            unplaced += 1
            continue
        width = round(macro["size"][0] * dbu)
        height = round(macro["size"][1] * dbu)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (position[0], position[1], position[0] + width, position[1] + height)
        if macro["class"].startswith("BLOCK"):
            macros.append((name, box))
            continue
        # Fill and decap cells are put into the gaps after routing and carry
        # no signal pins, so they do not count as occupying the padding.
        if macro["class"] == "CORE SPACER":
            continue
        rows[box[1]].append((box[0], box[2], name))
        if needs_padding(macro):
            padded.append((name, box))
    if unplaced:
        raise CheckError(f"{unplaced} components are not placed")
    for cells in rows.values():
        cells.sort()
    starts = {y: [cell[0] for cell in cells] for y, cells in rows.items()}
    misses = []
    for name, box in padded:
        cells = rows[box[1]]
        index = bisect.bisect_left(starts[box[1]], box[0])
        while index < len(cells) and cells[index][2] != name:
            index += 1
        if index == len(cells):
            raise CheckError(f"{name} is missing from its row")
        if index > 0 and cells[index - 1][1] > box[0] - site:
            misses.append((name, "west", cells[index - 1][2]))
        if index + 1 < len(cells) and cells[index + 1][0] < box[2] + site:
            misses.append((name, "east", cells[index + 1][2]))
        for macro_name, macro_box in macros:
            if macro_box[1] < box[3] and macro_box[3] > box[1]:
                if macro_box[0] < box[0] and macro_box[2] > box[0] - site:
                    misses.append((name, "west", macro_name))
                if macro_box[2] > box[2] and macro_box[0] < box[2] + site:
                    misses.append((name, "east", macro_name))
    return misses, len(padded)


class ReservedTracks:
    """Count, net by net while the NETS section is read, M7 shapes that overlap a reserved track."""

    def __init__(self, library):
        self.library = library
        self.router = None
        self.misses = defaultdict(int)
        self.checked = 0
        self.m7_vias = None

    def start(self, design):
        grid = design.tracks.get((RESERVED_LAYER, "X"))
        if grid is None:
            raise CheckError(f"the DEF has no TRACKS X for {RESERVED_LAYER}")
        self.origin, count, step = grid
        self.period = step * RESERVED_PERIOD
        self.count = (count + RESERVED_PERIOD - 1) // RESERVED_PERIOD
        self.router = Router(design, self.library)
        self.half = self.router.widths[RESERVED_LAYER] / 2
        self.m7_vias = {name for name, boxes in design.vias.items() if any(box[0] == RESERVED_LAYER for box in boxes)}
        self.m7_vias |= {name for name, boxes in self.library["vias"].items()
                         if any(box[0] == RESERVED_LAYER for box in boxes)}

    def hits(self, box):
        low = math.floor((box[0] - self.half - self.origin) / self.period) + 1
        high = math.ceil((box[2] + self.half - self.origin) / self.period) - 1
        return max(low, 0) <= min(high, self.count - 1)

    def __call__(self, design, name, use, tokens, line):
        if self.router is None:
            self.start(design)
        if use in ("POWER", "GROUND"):
            return
        if RESERVED_LAYER not in tokens and not any(token in self.m7_vias for token in tokens):
            return
        self.checked += 1
        for kind, layers, geometry in self.router.shapes(tokens, line):
            if kind == "via":
                boxes = [box for layer, box in geometry if layer == RESERVED_LAYER]
            else:
                boxes = [geometry] if layers == (RESERVED_LAYER,) else []
            if any(self.hits(box) for box in boxes):
                self.misses[name] += 1


def main():
    parser = argparse.ArgumentParser(description="Apply the manufacturability rules to a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, then cell and macro LEFs")
    parser.add_argument("--clock", action="append", help="clock port (default clk and pclk)")
    parser.add_argument("--placed", action="store_true", help="a placed DEF without wires: check padding alone")
    parser.add_argument("--list", type=int, default=10, help="offenders to list for each rule")
    args = parser.parse_args()
    clocks = args.clock or ["clk", "pclk"]
    started = time.time()

    try:
        library = {"layers": {}, "vias": {}, "macros": {}}
        for path in args.lef:
            say(f"reading {path}")
        read_lef(args.lef, library)
        say(f"{len(library['macros'])} masters, {len(library['vias'])} vias, {len(library['layers'])} layers")
        for layer in set(CLOCK_LAYERS + PIN_ACCESS_LAYERS + (RESERVED_LAYER,)):
            if library["layers"].get(layer, {}).get("type") != "ROUTING":
                raise CheckError(f"the LEF has no routing layer {layer}")

        say(f"reading {args.def_file}")
        reserved = ReservedTracks(library)
        design = read_def(args.def_file, None if args.placed else reserved)
        say(f"{len(design.components)} components, {len(design.nets)} nets, {design.routed_nets} with wires, "
            f"{time.time() - started:.0f} s")
        if design.row_step != round(0.054 * design.dbu):
            say(f"note, the site is {design.row_step / design.dbu:.3f} um wide")
        if not args.placed and design.routed_nets == 0:
            raise CheckError("the DEF has no wires; give a routed DEF, or --placed to check padding alone")

        say("checking padding")
        padding_misses, padded = check_padding(design, library)
        say(f"{padded} cells need padding, {len(padding_misses)} sides without a free site")

        clock_misses = {}
        unrouted = []
        if not args.placed:
            say(f"{reserved.count} reserved {RESERVED_LAYER} tracks at x = {reserved.origin / design.dbu:.3f} + "
                f"{reserved.period / design.dbu:.3f} k um, {2 * reserved.half / design.dbu:.3f} um wide; "
                f"{sum(reserved.misses.values())} shapes on them in {reserved.checked} nets with {RESERVED_LAYER}")
            say("checking clock net layers")
            clock_misses, clock_checked, unrouted = check_clock_layers(design, library, reserved.router,
                                                                        args.def_file, clocks)
    except CheckError as error:
        print(f"conformance: error, {error}")
        print(f"{NAME} FAIL error")
        return 1

    # print the summary
    clock_total = sum(clock_misses.values())
    reserved_total = sum(reserved.misses.values())
    rows = [("rule", "checked", "violations")]
    if args.placed:
        rows.append(("clock nets above the leaf buffers", "not routed", "-"))
    else:
        rows.append(("clock nets above the leaf buffers", f"{clock_checked} nets", str(clock_total)))
    rows.append(("padding", f"{padded} cells", str(len(padding_misses))))
    if args.placed:
        rows.append(("reserved M7 tracks", "not routed", "-"))
    else:
        rows.append(("reserved M7 tracks", f"{reserved.checked} nets on M7", str(reserved_total)))
    for rule, checked, count in rows:
        say(f"{rule:<36} {checked:>16} {count:>10}")

    for name, count in sorted(clock_misses.items(), key=lambda item: -item[1])[:args.list]:
        say(f"clock net {name}: {count} shapes off M6 and M7 away from its pins")
    for name, side, other in padding_misses[:args.list]:
        say(f"padding: {name} has {other} within one site on its {side} side")
    for name, count in sorted(reserved.misses.items(), key=lambda item: -item[1])[:args.list]:
        say(f"reserved track: net {name} has {count} M7 shapes on a reserved track")
    for name in unrouted[:args.list]:
        say(f"clock net {name} above the leaf buffers has no wires")

    failed = bool(clock_total or padding_misses or reserved_total or unrouted)
    if args.placed:
        figures = f"padding={len(padding_misses)} (placed: clock layers and reserved tracks not checked)"
    else:
        figures = f"clock_layers={clock_total} padding={len(padding_misses)} reserved_m7={reserved_total}"
        if unrouted:
            figures += f" unrouted_clock_nets={len(unrouted)}"
    print(f"{NAME} {'FAIL' if failed else 'PASS'} {figures}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"conformance: crashed, {type(error).__name__}: {error}")
        print(f"{NAME} FAIL crash")
        sys.exit(1)
