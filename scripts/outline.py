#!/usr/bin/env python3
# Outline and utilization

import argparse
import re
import sys

NAME = "OUTLINE"

# floorplan targets
ASPECT = 1.6
ASPECT_TOLERANCE_PCT = 2.0
UTILIZATION_MAX_PCT = 70.0


class CheckError(Exception):
    pass


def say(message):
    print(f"outline: {message}", flush=True)


LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')


def read_lef(path, masters, sites):
    """Collect each master's CLASS and SIZE and each site's SIZE."""
    try:
        with open(path) as handle:
            tokens = [token for token in LEF_TOKEN.findall(handle.read()) if not token.startswith("#")]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    def statement_end(index):
        while tokens[index] != ";":
            index += 1
        return index

    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("MACRO", "SITE") and tokens[index + 2] != ";":
            kind, name = token, tokens[index + 1]
            fields = {}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] in ("PIN", "OBS"):
                    # skip the pin or obstruction block
                    closing = tokens[index + 1] if tokens[index] == "PIN" else None
                    index += 2 if closing else 1
                    while not (tokens[index] == "END" and (closing is None or tokens[index + 1] == closing)):
                        if tokens[index] in ("PORT",):
                            index += 1
                        elif tokens[index] == "END":
                            index += 1
                        else:
                            index = statement_end(index) + 1
                    index += 2 if closing else 1
                    continue
                end = statement_end(index)
                if tokens[index] == "SIZE":
                    words = tokens[index + 1:end]
                    if len(words) != 3 or words[1] != "BY":
                        raise CheckError(f"{path}: unreadable SIZE in {name}")
                    fields["SIZE"] = (float(words[0]), float(words[2]))
                elif tokens[index] == "CLASS":
                    fields["CLASS"] = " ".join(tokens[index + 1:end])
                index = end + 1
            if "SIZE" not in fields or (kind == "MACRO" and "CLASS" not in fields):
                raise CheckError(f"{path}: {kind.lower()} {name} has no SIZE or CLASS")
            (masters if kind == "MACRO" else sites)[name] = fields
            index += 2
        elif token in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                index += 1
            index += 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and tokens[index + 1] != ";":
            index += 1
            while not (tokens[index] == "END" and tokens[index + 1] == token):
                index += 1
            index += 2
        elif token == "END":
            index += 2
        else:
            index = statement_end(index) + 1


def read_def(path):
    """Read UNITS, DIEAREA, ROW and COMPONENTS."""
    units = None
    die = None
    rows = []
    components = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        in_components = False
        statement = ""
        for number, line in enumerate(handle, 1):
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END":
                    if words[1:2] != ["COMPONENTS"]:
                        raise CheckError(f"DEF line {number}: COMPONENTS ends with {text}")
                    in_components = False
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                tokens = statement.replace(";", " ; ").split()
                statement = ""
                if tokens[0] != "-" or len(tokens) < 4:
                    raise CheckError(f"DEF line {number}: unreadable component")
                placed = None
                for index, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                        placed = token
                components.append((tokens[1], tokens[2], placed))
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"DEF line {number}: the die is not a rectangle")
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                try:
                    site, x, y = words[2], int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
                except (IndexError, ValueError):
                    raise CheckError(f"DEF line {number}: unreadable ROW")
                rows.append((site, x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                break
        else:
            raise CheckError("the DEF has no END DESIGN")
    for what, value in (("UNITS", units), ("DIEAREA", die), ("ROW", rows), ("COMPONENTS", components)):
        if not value:
            raise CheckError(f"the DEF has no {what}")
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser(description="Measure the outline and utilization of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--die-width", type=float, help="expected die width in um")
    parser.add_argument("--die-height", type=float, help="expected die height in um")
    parser.add_argument("--max-utilization", type=float, default=UTILIZATION_MAX_PCT, help="percent")
    args = parser.parse_args()

    try:
        masters = {}
        sites = {}
        for path in args.lef:
            say(f"reading {path}")
            read_lef(path, masters, sites)
        say(f"reading {args.def_file}")
        units, die, rows, components = read_def(args.def_file)

        # core from the rows
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in rows:
            if site not in sites:
                raise CheckError(f"row site {site} is in no LEF")
            width = round(sites[site]["SIZE"][0] * units)
            height = round(sites[site]["SIZE"][1] * units)
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

        # areas by class
        cell_area = 0.0
        macro_area = 0.0
        left_out = {}
        unplaced = 0
        for name, master, placed in components:
            if master not in masters:
                raise CheckError(f"{name} is a {master}, which no LEF defines")
            if placed is None:
                unplaced += 1
            width, height = masters[master]["SIZE"]
            kind = masters[master]["CLASS"]
            if kind.startswith("BLOCK"):
                macro_area += width * height
            elif kind == "CORE SPACER":
                left_out[master] = left_out.get(master, 0) + 1
            elif kind.startswith("CORE"):
                cell_area += width * height
            else:
                raise CheckError(f"{name} is a {master} of class {kind}, which the utilization does not sort")
        if unplaced:
            raise CheckError(f"{unplaced} components are not placed")
    except CheckError as error:
        print(f"outline: error, {error}")
        print(f"{NAME} FAIL error")
        return 1

    def size(box):
        return (box[2] - box[0]) / units, (box[3] - box[1]) / units

    die_width, die_height = size(die)
    core_width, core_height = size(core)
    core_area = core_width * core_height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    aspect = core_width / core_height
    aspect_error = 100.0 * abs(aspect / ASPECT - 1.0)

    say(f"{'':<12} {'width um':>10} {'height um':>10} {'area um2':>11} {'aspect':>7}")
    say(f"{'die':<12} {die_width:>10.3f} {die_height:>10.3f} {die_width * die_height:>11.0f} {die_width / die_height:>7.4f}")
    say(f"{'core':<12} {core_width:>10.3f} {core_height:>10.3f} {core_area:>11.0f} {aspect:>7.4f}")
    say(f"standard cells {cell_area:.0f} um2 (taps in), macros {macro_area:.0f} um2, utilization {utilization:.2f}%")
    if left_out:
        say("left out as fill or decap: " + ", ".join(f"{count} {master}" for master, count in sorted(left_out.items())))

    misses = []
    if aspect_error > ASPECT_TOLERANCE_PCT:
        misses.append(f"core aspect {aspect:.4f} is {aspect_error:.2f}% from {ASPECT}, over {ASPECT_TOLERANCE_PCT}%")
    if utilization > args.max_utilization:
        misses.append(f"utilization {utilization:.2f}% is over {args.max_utilization:.0f}%")
    for what, expected, measured in (("width", args.die_width, die_width), ("height", args.die_height, die_height)):
        if expected is not None and abs(expected - measured) > 0.5 / units:
            misses.append(f"die {what} is {measured:.3f} um, not the fixed {expected:.3f} um")
    for miss in misses:
        say(f"miss: {miss}")

    figures = (f"die={die_width:.3f}x{die_height:.3f} core={core_width:.3f}x{core_height:.3f} "
               f"aspect={aspect:.4f} utilization={utilization:.2f}%")
    print(f"{NAME} {'FAIL' if misses else 'PASS'} {figures}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"outline: crashed, {type(error).__name__}: {error}")
        print(f"{NAME} FAIL crash")
        sys.exit(1)
