#!/usr/bin/env python3
# Pin edges and layers

import argparse
import fnmatch
import re
import sys

NAME = "PIN_EDGES"

# pin table of the floorplan
PIN_RULES = [
    (("seg_*", "sts_*"), "west", "M4", None),
    (("dma_*",), "east", "M4", None),
    (("clk", "pclk"), "south", "M7", "centre"),
    (("rst_n", "presetn"), "south", "M5", "centre"),
    (("apb_*", "scan_*", "test_mode"), "south", "M5", "west half"),
]
REQUIRED_PORTS = ("clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode")
CENTRE_REACH_UM = 25.0
RESERVED_LAYER = "M7"
RESERVED_PERIOD = 4


class CheckError(Exception):
    pass


def say(message):
    print(f"pin_edges: {message}", flush=True)


def layer_rule(tech_lef, layer):
    """Return the WIDTH and SPACING of a routing layer from the technology LEF."""
    try:
        with open(tech_lef) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {tech_lef}: {error}")
    match = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{tech_lef} has no layer {layer}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", match.group(1), re.M)
    if not width or not spacing:
        raise CheckError(f"layer {layer} has no plain WIDTH or SPACING")
    return float(width.group(1)), float(spacing.group(1))


def netlist_ports(path, top):
    """List the top module's ports, one name a bit, as the DEF names them."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path} has no module {top}")
    body = match.group(1)
    ports = []
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                             r"([^;()]*?)\s*[;)]")
    for direction, _, high, low, names in declaration.findall(body):
        for name in re.split(r"[\s,]+", names.strip()):
            if not name or name in ("input", "output", "inout"):
                continue
            name = name.lstrip("\\")
            if high:
                step = 1 if int(high) >= int(low) else -1
                ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            else:
                ports.append(name)
    if not ports:
        raise CheckError(f"module {top} in {path} declares no ports")
    return ports


def read_pins(path):
    """Read DIEAREA, the M7 tracks and every pin with its absolute shapes from a DEF."""
    die = None
    units = None
    tracks = {}
    pins = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        in_pins = False
        statement = ""
        start_line = 0
        for number, line in enumerate(handle, 1):
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if in_pins:
                if not statement and words[0] == "END":
                    if words[1:2] != ["PINS"]:
                        raise CheckError(f"DEF line {number}: PINS ends with {text}")
                    break
                if not statement:
                    start_line = number
                statement += " " + text
                if text.endswith(";"):
                    name, pin = read_pin(statement.replace(";", " ; ").split(), start_line)
                    pins[name] = pin
                    statement = ""
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"DEF line {number}: the die is not a rectangle")
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[0] == "TRACKS" and "LAYER" in words:
                if words[3] != "DO" or words[5] != "STEP":
                    raise CheckError(f"DEF line {number}: unreadable TRACKS")
                for layer in words[words.index("LAYER") + 1:]:
                    if layer != ";":
                        tracks.setdefault((layer, words[1]), (int(words[2]), int(words[4]), int(words[6])))
            elif words[0] == "PINS":
                in_pins = True
        else:
            raise CheckError("the DEF ends before the end of PINS" if in_pins else "the DEF has no PINS section")
    for what, value in (("UNITS", units), ("DIEAREA", die), ("PINS", pins)):
        if not value:
            raise CheckError(f"the DEF has no {what}")
    return units, die, tracks, pins


def turn(box, orient):
    x1, y1, x2, y2 = box
    corners = {
        "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
        "W": [(-y1, x1), (-y2, x2)], "E": [(y1, -x1), (y2, -x2)],
        "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
        "FW": [(y1, x1), (y2, x2)], "FE": [(-y1, -x1), (-y2, -x2)],
    }
    if orient not in corners:
        raise CheckError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = corners[orient]
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def read_pin(tokens, line):
    if tokens[0] != "-":
        raise CheckError(f"DEF line {line}: unreadable pin")
    name = tokens[1]
    pin = {"use": "SIGNAL", "shapes": [], "placed": True}
    ports = []
    index = 2
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise CheckError(f"DEF line {line}: unreadable pin {name} at {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT" or not ports and keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
            ports.append({"shapes": [], "at": None, "orient": None})
            if keyword == "PORT":
                continue
        if keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword in ("NET", "DIRECTION"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = []
            for _ in range(2):
                if tokens[index] != "(" or tokens[index + 3] != ")":
                    raise CheckError(f"DEF line {line}: unreadable shape of pin {name}")
                numbers += [int(tokens[index + 1]), int(tokens[index + 2])]
                index += 4
            ports[-1]["shapes"].append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise CheckError(f"DEF line {line}: unreadable placement of pin {name}")
            ports[-1]["at"] = (int(tokens[index + 1]), int(tokens[index + 2]))
            ports[-1]["orient"] = tokens[index + 4]
            index += 5
        elif keyword in ("POLYGON", "VIA"):
            raise CheckError(f"DEF line {line}: pin {name} has a {keyword} shape, which this check does not read")
        elif keyword.startswith("ANTENNA") or keyword in ("GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR",
                                                           "MUSTJOIN"):
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise CheckError(f"DEF line {line}: pin {name} has an unknown field {keyword}")
    for port in ports:
        if port["at"] is None:
            pin["placed"] = False
            continue
        for layer, box in port["shapes"]:
            local = turn(box, port["orient"])
            x, y = port["at"]
            pin["shapes"].append((layer, (local[0] + x, local[1] + y, local[2] + x, local[3] + y)))
    if not ports:
        pin["placed"] = False
    return name, pin


def main():
    parser = argparse.ArgumentParser(description="Hold every port of a DEF to the edge and layer of the pin table.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the M7 wire width and spacing")
    parser.add_argument("--netlist", help="Verilog netlist whose top module lists the ports that must be there")
    parser.add_argument("--top", default="rbm")
    parser.add_argument("--centre-reach", type=float, default=CENTRE_REACH_UM,
                        help="largest distance in um of a centre pin from the middle of the south edge")
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    misses = []
    counts = {}
    try:
        say(f"reading {args.def_file}")
        units, die, tracks, pins = read_pins(args.def_file)
        width, spacing = layer_rule(args.tech_lef, RESERVED_LAYER)
        grid = tracks.get((RESERVED_LAYER, "X"))
        if grid is None:
            raise CheckError(f"the DEF has no TRACKS X for {RESERVED_LAYER}")
        origin, count, step = grid
        period = step * RESERVED_PERIOD
        clearance = (width / 2 + spacing) * units
        reach = args.centre_reach * units
        centre = (die[0] + die[2]) / 2
        say(f"{len(pins)} pins, die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
            f"reserved {RESERVED_LAYER} tracks every {period / units:.3f} um from x {origin / units:.3f} um")

        expected = None
        if args.netlist:
            say(f"reading the ports of {args.top} in {args.netlist}")
            expected = netlist_ports(args.netlist, args.top)
            for name in expected:
                if name not in pins:
                    misses.append(f"port {name} of the netlist is missing from the DEF")
        for name in REQUIRED_PORTS:
            if name not in pins:
                misses.append(f"port {name} is missing from the DEF")

        supply = 0
        for name, pin in sorted(pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                supply += 1
                continue
            if expected is not None and name not in expected:
                misses.append(f"port {name} is in the DEF but not in the netlist")
            rule = next((rule for rule in PIN_RULES if any(fnmatch.fnmatchcase(name, p) for p in rule[0])), None)
            if rule is None:
                misses.append(f"port {name} has no row in the pin table")
                continue
            patterns, edge, layer, place = rule
            counts[patterns] = counts.get(patterns, 0) + 1
            if not pin["placed"] or not pin["shapes"]:
                misses.append(f"port {name} is not placed")
                continue
            for shape_layer, box in pin["shapes"]:
                edges = [side for side, on in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                               ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if on]
                x = (box[0] + box[2]) / 2
                if edge not in edges:
                    where = f"the {' and '.join(edges)} edge" if edges else "inside the die"
                    misses.append(f"port {name} is on {where}, not the {edge} edge")
                elif shape_layer != layer:
                    misses.append(f"port {name} is on {shape_layer}, not {layer}")
                elif place == "centre" and abs(x - centre) > reach:
                    misses.append(f"port {name} is {abs(x - centre) / units:.2f} um from the middle of the south "
                                  f"edge, over {args.centre_reach} um")
                elif place == "west half" and x >= centre:
                    misses.append(f"port {name} at x {x / units:.3f} um is not in the west half")
                if shape_layer == RESERVED_LAYER:
                    track = round((x - origin) / period)
                    for k in (track - 1, track, track + 1):
                        reserved = origin + k * period
                        if 0 <= k * RESERVED_PERIOD < count and box[0] < reserved + clearance and box[2] > reserved - clearance:
                            misses.append(f"port {name} at x {x / units:.3f} um comes within spacing of the "
                                          f"reserved track at x {reserved / units:.3f} um")
    except CheckError as error:
        print(f"pin_edges: error, {error}")
        print(f"{NAME} FAIL error")
        return 1

    for patterns, edge, layer, place in PIN_RULES:
        found = counts.get(patterns, 0)
        say(f"{', '.join(patterns):<28} {edge:<6} {layer:<3} {place or '':<10} {found:>5} ports")
        if found == 0:
            misses.append(f"no port matches {', '.join(patterns)}")
    say(f"{supply} supply pins not checked here")
    for miss in misses[:args.list]:
        say(f"miss: {miss}")
    if len(misses) > args.list:
        say(f"miss: {len(misses) - args.list} more")
    checked = sum(counts.values())
    print(f"{NAME} {'FAIL' if misses else 'PASS'} ports={checked} misses={len(misses)}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"pin_edges: crashed, {type(error).__name__}: {error}")
        print(f"{NAME} FAIL crash")
        sys.exit(1)
