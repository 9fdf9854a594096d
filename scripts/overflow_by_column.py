#!/usr/bin/env python3
"""Bin the global router's over-capacity gcell edges by area and by distance to the grid's M9 columns.

Reads the routed DEF for the M9 supply lines and the floorplan's rows, and one
congestion report of the global router (each entry a direction, capacity,
usage and gcell box). Prints, for each direction and area (south row, spine,
north row), the edges on an M9 column (within --reach um of its outer lines)
and away from it, with their excess tracks and mean capacity, and then the
same for each column in the spine. Fails on a report line that it cannot
read or on a DEF without M9 lines.
"""

import argparse
import re
import sys
from collections import defaultdict

STRIPE = re.compile(r"\bM9 \d+ \+ SHAPE STRIPE \( (\d+) (-?\d+) \) \( (\d+|\*) (-?\d+|\*) \)")
BOX = re.compile(r"^\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$")
COMMENT = re.compile(r"^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
TYPE = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")


def m9_columns(def_path, gap_um):
    """Group the M9 lines' x positions into columns of lines closer than gap_um."""
    units = None
    xs = set()
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                match = STRIPE.search(line)
                if match and match.group(3) in ("*", match.group(1)):
                    xs.add(int(match.group(1)))
    if units is None:
        raise ValueError(f"{def_path}: no UNITS line")
    if not xs:
        raise ValueError(f"{def_path}: no vertical M9 line")
    columns = []
    for x in sorted(xs):
        if columns and (x - columns[-1][-1]) / units < gap_um:
            columns[-1].append(x)
        else:
            columns.append([x])
    return [(column[0] / units, column[-1] / units, len(column)) for column in columns]


def read_report(path):
    """Yield (direction, capacity, usage, excess, x, y) for each entry of a congestion report."""
    entries = []
    direction = capacity = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("srcs:"):
                continue
            match = TYPE.match(text)
            if match:
                direction, capacity = match.group(1), None
                continue
            match = COMMENT.match(text)
            if match and direction:
                capacity = tuple(int(group) for group in match.groups())
                continue
            match = BOX.match(text)
            if match and direction and capacity:
                x0, y0, x1, y1 = (float(group) for group in match.groups()[:4])
                entries.append((direction, *capacity, (x0 + x1) / 2, (y0 + y1) / 2))
                direction = capacity = None
                continue
            raise ValueError(f"{path}:{number}: cannot read '{text.strip()}'")
    if direction is not None:
        raise ValueError(f"{path}: the last entry has no box")
    return entries


ROUTED = re.compile(r"(?:ROUTED|NEW) (M\d+) (?:\d+ )?(?:\+ \S+ )*\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def wires_across(def_path, cut_um, y0_um, y1_um):
    """Count the routed horizontal wire pieces of signal nets that cross x = cut_um between two heights, by layer."""
    counts = defaultdict(int)
    units = None
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = ROUTED.search(line)
                if not match or match.group(5) != "*":
                    continue
                layer, x0, y0, x1 = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
                if x1 == "*":
                    continue
                low, high = sorted((x0, int(x1)))
                if low < cut_um * units < high and y0_um * units <= y0 < y1_um * units:
                    counts[layer] += 1
    if units is None or not in_nets:
        raise ValueError(f"{def_path}: no UNITS line or no NETS section")
    return dict(counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the supply lines")
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--spine", nargs=2, type=float, required=True, metavar=("Y0", "Y1"),
                        help="the spine's south and north edges in um")
    parser.add_argument("--reach", type=float, default=0.6, help="um either side of a column that counts as on it")
    parser.add_argument("--gap", type=float, default=1.0, help="lines closer than this form one column")
    parser.add_argument("--cut-x", type=float, action="append", default=[],
                        help="also count the routed horizontal wires that cross the spine at this x in um")
    args = parser.parse_args()
    try:
        columns = m9_columns(args.def_file, args.gap)
        entries = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"overflow_by_column: FAIL, {error}")
        return 1

    def column_of(x):
        for x0, x1, lines in columns:
            if x0 - args.reach <= x <= x1 + args.reach:
                return f"{x0:.2f}-{x1:.2f} um ({lines} lines)"
        return None

    def area_of(y):
        if y < args.spine[0]:
            return "south row"
        return "spine" if y < args.spine[1] else "north row"

    totals = defaultdict(lambda: [0, 0, 0])
    spine_columns = defaultdict(lambda: [0, 0, 0])
    for direction, capacity, _, excess, x, y in entries:
        column = column_of(x)
        area = area_of(y)
        key = (direction, area, "on a column" if column else "away")
        totals[key][0] += 1
        totals[key][1] += excess
        totals[key][2] += capacity
        if column and area == "spine" and direction == "Horizontal":
            spine_columns[column][0] += 1
            spine_columns[column][1] += excess
            spine_columns[column][2] += capacity
    print(f"overflow_by_column: {len(columns)} M9 columns, {len(entries)} gcell edges over capacity")
    print(f"{'direction':<11} {'area':<10} {'where':<12} {'edges':>6} {'excess':>7} {'mean cap':>9}")
    for key in sorted(totals):
        edges, excess, capacity = totals[key]
        print(f"{key[0]:<11} {key[1]:<10} {key[2]:<12} {edges:>6} {excess:>7} {capacity / edges:>9.1f}")
    print("horizontal edges in the spine by column:")
    for column in sorted(spine_columns, key=lambda name: float(name.split("-")[0])):
        edges, excess, capacity = spine_columns[column]
        print(f"  {column:<28} {edges:>6} {excess:>7} {capacity / edges:>9.1f}")
    for cut in args.cut_x:
        try:
            counts = wires_across(args.def_file, cut, *args.spine)
        except (OSError, ValueError) as error:
            print(f"overflow_by_column: FAIL, {error}")
            return 1
        layers = ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts))
        print(f"routed horizontal wires across the spine at x = {cut:g} um: {layers}, {sum(counts.values())} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
