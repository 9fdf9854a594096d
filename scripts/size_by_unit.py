#!/usr/bin/env python3
# Size by unit

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

FRONT_UNITS = ["u_front.u_ingress", "u_front.u_intake", "u_front.u_tracker", "u_front.u_status", "u_allocator"]
BACK_UNITS = ["u_drain", "u_apb"]
BANK_NAME = re.compile(r"^(g_bank\[\d+\])\.")
TOP = "top"
SHARED = "shared"

FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_MASTER = re.compile(r"^ICG")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
TAP_MASTER = re.compile(r"^TAPCELL")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")

# Routed kinds, in the order in which they are tried
KIND_BY_NAME = [
    ("clock buffers", re.compile(r"^clkbuf_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split)\d+$")),
    ("rebuilt logic", re.compile(r"^remap\d+$")),
    ("port buffers", re.compile(r"^(port_buffer\d+|scan_out_buffer_\d+)$")),
]
KIND_ORDER = ["synthesized logic", "rebuilt logic", "tie cells", "flops", "clock gates", "clock buffers",
              "hold buffers", "repair buffers", "port buffers", "taps", "unclassified", "macros"]

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+|[^\s\w]", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class SizeError(Exception):
    pass


def say(message):
    print(f"size_by_unit: {message}", flush=True)


def read_text(path, what):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SizeError(f"cannot read the {what} {path}: {error.strerror}")
    if not text.strip():
        raise SizeError(f"the {what} {path} is empty")
    return text


def read_lef(paths):
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        current = None
        pin = None
        properties = False
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue

            # Skip property definitions, whose lines also begin with MACRO
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            if properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue

            if current is None:
                if words[0] == "MACRO" and len(words) == 2:
                    current = {"name": words[1], "width": 0.0, "height": 0.0, "class": "", "pins": {}}
                continue
            if words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif pin is None and words[1] == current["name"]:
                    masters[current["name"]] = current
                    current = None
                continue
            if pin is None:
                if words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    current["width"] = float(words[1])
                    current["height"] = float(words[3])
                elif words[0] == "CLASS" and len(words) > 1:
                    current["class"] = words[1]
            elif words[0] == "DIRECTION" and len(words) > 1:
                current["pins"][pin.split("[")[0]] = words[1]
    return masters


def expand_bits(name, widths):
    if name in widths:
        high, low = widths[name]
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]
    return [name]


def connection_nets(tokens, widths):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "'":
            index += 2
            continue
        if token[0].isdigit() or token in "{},":
            index += 1
            continue
        name = token.lstrip("\\")
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            select = tokens[index + 2:close]
            if len(select) == 3 and select[1] == ":":
                high, low = int(select[0]), int(select[2])
                step = 1 if high >= low else -1
                nets.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
            else:
                nets.append(f"{name}[{select[0]}]")
            index = close + 1
            continue
        nets.extend(expand_bits(name, widths))
        index += 1
    return nets


def read_netlist(path, with_pins):
    text = read_text(path, "netlist")
    outputs = set()
    widths = {}
    instances = []
    aliases = []
    modules = 0
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule":
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        words = statement
        statement = []
        head = words[0]

        # Take the module header and declarations
        if head == "module":
            modules += 1
            if modules > 1:
                raise SizeError(f"{path} holds more than one module; give a flat netlist")
            continue
        if head in DECLARATIONS:
            names = words[1:-1]
            if names and names[0] == "[":
                widths_of = (int(names[1]), int(names[3]))
                names = names[5:]
            else:
                widths_of = None
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if widths_of is not None:
                    widths[name] = widths_of
                if head == "output":
                    outputs.add(name)
            continue

        # Join the two sides of an assign
        if head == "assign":
            equal = words.index("=")
            left = connection_nets(words[1:equal], widths)
            right = connection_nets(words[equal + 1:-1], widths)
            if len(left) != len(right):
                raise SizeError(f"{path}: an assign of unequal widths: {' '.join(words[:8])}")
            aliases.extend(zip(left, right))
            continue

        # Read a cell and its connections
        if len(words) < 4 or words[2] != "(":
            raise SizeError(f"{path}: unreadable statement: {' '.join(words[:8])}")
        master = head.lstrip("\\")
        name = words[1].lstrip("\\")
        pins = []
        if with_pins:
            index = 3
            while words[index] == ".":
                pin = words[index + 1]
                depth = 0
                start = index + 3
                index = start
                while True:
                    if words[index] == "(":
                        depth += 1
                    elif words[index] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    index += 1
                pins.append((pin, connection_nets(words[start:index], widths)))
                index += 1
                if words[index] == ",":
                    index += 1
        instances.append((master, name, pins))
    if modules == 0:
        raise SizeError(f"{path} holds no module")
    if not instances:
        raise SizeError(f"{path} holds no cell")
    output_bits = set()
    for name in outputs:
        output_bits.update(expand_bits(name, widths))
    return instances, output_bits, aliases


def read_def_components(path):
    say(f"reading the components of {path}")
    counts = Counter()
    expected = None
    try:
        handle = open(path)
    except OSError as error:
        raise SizeError(f"cannot read the DEF {path}: {error.strerror}")
    with handle:
        inside = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    inside = True
                    expected = int(words[1])
                continue
            if words[0] == "END":
                break
            if words[0] == "-" and len(words) >= 3:
                counts[words[2]] += 1
        else:
            raise SizeError(f"the DEF {path} has no complete COMPONENTS section")
    if sum(counts.values()) != expected:
        raise SizeError(f"the DEF {path} announces {expected} components and holds {sum(counts.values())}")
    return counts


def load_masters(lef_paths, kit, wanted):
    if not lef_paths:
        lef_paths = sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        if not lef_paths:
            raise SizeError(f"no cell LEF under {kit}/lef; set FLOW_HOME or give --lef")
    masters = read_lef(lef_paths)
    for master in sorted(wanted - set(masters)):
        macro_lef = os.path.join(kit, "lef", master + ".lef")
        if os.path.exists(macro_lef):
            masters.update(read_lef([macro_lef]))
    missing = sorted(wanted - set(masters))
    if missing:
        raise SizeError(f"no LEF view of {len(missing)} masters, such as {missing[0]}")
    return masters


def unit_of_name(name, units):
    bank = BANK_NAME.match(name)
    if bank and bank.group(1) in units:
        return bank.group(1)
    for unit in FRONT_UNITS + BACK_UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def area(masters, master):
    view = masters[master]
    return view["width"] * view["height"]


def attribute(instances, output_bits, aliases, masters):
    # Name the banks present, in index order
    banks = sorted({BANK_NAME.match(name).group(1) for _, name, _ in instances if BANK_NAME.match(name)},
                   key=lambda bank: int(bank[7:-1]))
    units = FRONT_UNITS + banks + BACK_UNITS + [TOP]

    # Split the cells into endpoints and combinational cells
    kinds = []
    owner = []
    unit_names = set(units)
    for master, name, _ in instances:
        if masters[master]["class"] == "BLOCK":
            kind = "macro"
        elif FLOP_MASTER.match(master):
            kind = "flop"
        elif GATE_MASTER.match(master):
            kind = "gate"
        else:
            kind = "logic"
        kinds.append(kind)
        unit = unit_of_name(name, unit_names)
        if unit is None and kind != "logic":
            unit = TOP
        owner.append(unit)
    if kinds.count("flop") == 0:
        raise SizeError("the synthesized netlist holds no flop")

    # Number the endpoints unit by unit, then the output ports
    bit_of = {}
    ranges = {}
    next_bit = 0
    for unit in units:
        first = next_bit
        for index, kind in enumerate(kinds):
            if kind != "logic" and owner[index] == unit:
                bit_of[index] = next_bit
                next_bit += 1
        ranges[unit] = ((1 << next_bit) - 1) ^ ((1 << first) - 1)
    port_bit = {}
    for net in sorted(output_bits):
        port_bit[net] = next_bit
        next_bit += 1

    # Join assigned nets
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    # Build the fanout of every net
    sinks = defaultdict(list)
    driven = defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        directions = masters[master]["pins"]
        for pin, nets in pins:
            direction = directions.get(pin)
            if direction is None:
                raise SizeError(f"{master} has no pin {pin} in its LEF (cell {name})")
            for net in nets:
                if direction == "OUTPUT":
                    driven[index].append(root(net))
                else:
                    sinks[root(net)].append(index)
    port_nets = defaultdict(int)
    for net, bit in port_bit.items():
        port_nets[root(net)] |= 1 << bit

    # Gather the endpoints that each combinational cell reaches
    say("tracing the fanout of the combinational cells")
    reach = {}
    for start, kind in enumerate(kinds):
        if kind != "logic" or start in reach:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            index, expanded = stack.pop()
            if index in reach:
                continue
            if not expanded:
                if index in open_cells:
                    raise SizeError(f"a combinational loop runs through {instances[index][1]}")
                open_cells.add(index)
                stack.append((index, True))
                for net in driven[index]:
                    for sink in sinks[net]:
                        if kinds[sink] == "logic" and sink not in reach:
                            stack.append((sink, False))
                continue
            mask = 0
            for net in driven[index]:
                mask |= port_nets.get(net, 0)
                for sink in sinks[net]:
                    mask |= (1 << bit_of[sink]) if kinds[sink] != "logic" else reach[sink]
            reach[index] = mask
            open_cells.discard(index)

    # Give each cell to the unit that most of its endpoints belong to
    say("a combinational cell goes to the unit of most of the flops, clock gates and macros that it reaches, "
        "or to shared on a tie or where it reaches only ports")
    shared_causes = Counter()
    for index, kind in enumerate(kinds):
        if owner[index] is not None:
            continue
        counts = [(reach[index] & ranges[unit]).bit_count() for unit in units]
        best = max(counts)
        if best == 0:
            shared_causes["ports only" if reach[index] else "no endpoint"] += 1
            owner[index] = SHARED
        elif counts.count(best) > 1:
            shared_causes["tie"] += 1
            owner[index] = SHARED
        else:
            owner[index] = units[counts.index(best)]
    return units + [SHARED], kinds, owner, shared_causes


def report_units(instances, masters, units, kinds, owner, shared_causes):
    rows = {unit: Counter() for unit in units}
    areas = Counter()
    for index, (master, _, _) in enumerate(instances):
        row = rows[owner[index]]
        row[kinds[index]] += 1
        row["cells"] += 1
        areas[owner[index]] += area(masters, master)

    total = len(instances)
    flops = kinds.count("flop")
    if sum(row["cells"] for row in rows.values()) != total:
        raise SizeError(f"the units hold {sum(row['cells'] for row in rows.values())} cells of {total}")
    if sum(row["flop"] for row in rows.values()) != flops:
        raise SizeError(f"the units hold {sum(row['flop'] for row in rows.values())} flops of {flops}")

    say("synthesized netlist by unit")
    say(f"  {'unit':<20} {'flops':>7} {'gates':>6} {'macros':>6} {'logic':>7} {'cells':>7} {'share':>7} {'area um2':>10}")
    for unit in units:
        row = rows[unit]
        say(f"  {unit:<20} {row['flop']:>7} {row['gate']:>6} {row['macro']:>6} {row['logic']:>7} {row['cells']:>7} "
            f"{100.0 * row['cells'] / total:>6.1f}% {areas[unit]:>10.1f}")
    say(f"  {'total':<20} {flops:>7} {kinds.count('gate'):>6} {kinds.count('macro'):>6} {kinds.count('logic'):>7} "
        f"{total:>7} {100.0:>6.1f}% {sum(areas.values()):>10.1f}")
    say("shared cells: " + ", ".join(f"{count} {cause}" for cause, count in sorted(shared_causes.items())))


def routed_kind(master, name, masters, synthesized):
    if masters[master]["class"] == "BLOCK":
        return "macros"
    if FLOP_MASTER.match(master):
        return "flops"
    if GATE_MASTER.match(master):
        return "clock gates"
    if TIE_MASTER.match(master):
        return "tie cells"
    for kind, pattern in KIND_BY_NAME:
        if pattern.match(name):
            return kind
    if name in synthesized:
        return "synthesized logic"
    return "unclassified"


def report_routed(path, def_path, masters_for, synthesized, synthesized_flops, estimate):
    say(f"reading the routed netlist {path}")
    instances, _, _ = read_netlist(path, with_pins=False)
    physical = Counter()
    if def_path:
        components = read_def_components(def_path)
        physical = Counter({master: count for master, count in components.items()
                            if TAP_MASTER.match(master) or FILL_MASTER.match(master)})
        placed = sum(components.values()) - sum(physical.values())
        if placed != len(instances):
            raise SizeError(f"the DEF places {placed} cells beside its taps and fill, the netlist holds {len(instances)}")
    masters = masters_for({master for master, _, _ in instances} | set(physical))

    counts = Counter()
    areas = Counter()
    unclassified = Counter()
    for master, name, _ in instances:
        kind = routed_kind(master, name, masters, synthesized)
        counts[kind] += 1
        areas[kind] += area(masters, master)
        if kind == "unclassified":
            unclassified[re.sub(r"\d+", "N", name)] += 1
    if counts["flops"] == 0:
        raise SizeError(f"the routed netlist {path} holds no flop")
    fill = 0
    fill_area = 0.0
    for master, count in physical.items():
        if TAP_MASTER.match(master):
            counts["taps"] += count
            areas["taps"] += count * area(masters, master)
        else:
            fill += count
            fill_area += count * area(masters, master)

    total = sum(counts.values())
    if total != len(instances) + sum(physical.values()) - fill:
        raise SizeError(f"the kinds hold {total} cells of {len(instances) + sum(physical.values()) - fill}")
    cells = total - counts["macros"]
    kept = len({name for master, name, _ in instances if FLOP_MASTER.match(master)} & synthesized_flops)

    say("routed netlist by kind")
    say(f"  {'kind':<20} {'cells':>8} {'share':>7} {'area um2':>10}")
    for kind in KIND_ORDER:
        if counts[kind] or kind != "unclassified":
            say(f"  {kind:<20} {counts[kind]:>8} {100.0 * counts[kind] / total:>6.1f}% {areas[kind]:>10.1f}")
    say(f"  {'total':<20} {total:>8} {100.0:>6.1f}% {sum(areas.values()):>10.1f}")
    say(f"  {'fillers (not in it)':<20} {fill:>8} {'':>7} {fill_area:>10.1f}")
    if not def_path:
        say("no DEF given, so taps and fillers are not counted")
    say(f"cells without macros: {cells}, {cells - estimate:+d} ({100.0 * (cells - estimate) / estimate:+.1f}%) "
        f"against the estimate of {estimate}")
    say(f"flops kept by name from synthesis: {kept} of {len(synthesized_flops)}")
    for pattern, count in sorted(unclassified.items()):
        say(f"unclassified name pattern: {pattern} ({count} cells)")


def main():
    parser = argparse.ArgumentParser(description="Count flops and cells by unit, and routed cells by kind.")
    parser.add_argument("--netlist", required=True, help="synthesized flat Verilog netlist")
    parser.add_argument("--routed", help="routed flat Verilog netlist")
    parser.add_argument("--routed-def", help="routed DEF, for the taps and fillers that the netlist leaves out")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF (default: the kit's cell LEFs)")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--estimate", type=int, default=84000, help="planned cells without macros")
    args = parser.parse_args()

    lef_cache = {}

    def masters_for(wanted):
        missing = wanted - set(lef_cache)
        if missing:
            lef_cache.update(load_masters(args.lef, args.kit, missing))
        return lef_cache

    try:
        say(f"reading the synthesized netlist {args.netlist}")
        instances, output_bits, aliases = read_netlist(args.netlist, with_pins=True)
        say(f"{len(instances)} cells; reading the LEF views")
        masters = masters_for({master for master, _, _ in instances})
        units, kinds, owner, shared_causes = attribute(instances, output_bits, aliases, masters)
        report_units(instances, masters, units, kinds, owner, shared_causes)
        if args.routed:
            synthesized = {name for _, name, _ in instances}
            synthesized_flops = {name for index, (_, name, _) in enumerate(instances) if kinds[index] == "flop"}
            report_routed(args.routed, args.routed_def, masters_for, synthesized, synthesized_flops, args.estimate)
    except SizeError as error:
        print(f"size_by_unit: error: {error}", file=sys.stderr, flush=True)
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
