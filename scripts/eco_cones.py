#!/usr/bin/env python3
# ECO cone import

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL_PIN = re.compile(r"^clk$", re.IGNORECASE)
TIE_VALUE = {"TIEHI": 1, "TIELO": 0}


# library views
def read_lef_pins(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "class": ""}
                    masters[words[1]] = macro
                elif macro is not None and words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = words[1]
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    del macro["pins"][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1)
                    if re.search(r"IQ|[^!()*+^ A-Za-z0-9_]", expression):
                        continue
                    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = python
    return functions


class Signatures:
    """Random simulation of both netlists from the same register, macro and port values."""

    def __init__(self, netlist, functions, width, seed_names):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed_names = seed_names
        self.values = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.seed_names:
            self.seed_names[key] = random.getrandbits(self.width)
        return self.seed_names[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = self.source(("undriven", current))
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port":
                self.values[current] = self.source(("port", current))
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            kind = self.netlist.kind(cell)
            if kind == "sequential":
                self.values[current] = self.source(("register", register_name(cell), pin))
                stack.pop()
                continue
            function = self.functions.get(master, {}).get(pin)
            if kind == "macro" or function is None:
                self.values[current] = self.source(("cell", cell, pin))
                stack.pop()
                continue
            missing = [net_name for other, net_name in pins.items()
                       if self.netlist.direction(master, other) != "OUTPUT" and net_name not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
                body = function
                self.compiled[key] = (names, eval(f"lambda mask, {', '.join(names) or '_'}: ({body}) & mask" if names
                                                  else f"lambda mask: ({'mask' if body.strip() == '1' else '0'})"))
            names, evaluate = self.compiled[key]
            arguments = [self.values[pins[name]] if name in pins else self.source(("open", cell, name)) for name in names]
            self.values[current] = evaluate(self.mask, *arguments)
            stack.pop()
        return self.values[net]


# flat gate-level Verilog
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(/\*.*?\*/)|(//[^\n]*)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, block, line, other = match.groups()
        if block or line:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


class Netlist:
    def __init__(self, path, masters):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.masters = masters
        with open(path) as stream:
            self.parse(list(tokens(stream.read())))
        self.index()

    def parse(self, items):
        position = 0

        def take():
            nonlocal position
            item = items[position]
            position += 1
            return item

        def peek():
            return items[position] if position < len(items) else ("eof", "")

        def expression():
            kind, value = take()
            if kind == "sym" and value == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    kind, value = take()
                    if value == "}":
                        return bits
            if kind == "const":
                return [value]
            if kind != "id":
                raise ValueError(f"unexpected {value} in a connection")
            if peek() == ("sym", "["):
                take()
                index = take()[1]
                if take()[1] != "]":
                    raise ValueError(f"part select on {value} is not read")
                return [f"{value}[{index}]"]
            return [value]

        while position < len(items):
            kind, value = take()
            if value in ("module", "input", "output", "inout", "wire"):
                width = None
                if peek() == ("sym", "["):
                    take()
                    msb = int(take()[1])
                    take()
                    lsb = int(take()[1])
                    take()
                    width = (msb, lsb)
                names = []
                while True:
                    kind, name = take()
                    if name == ";":
                        break
                    if kind == "id":
                        names.append(name)
                    elif name == "(":
                        while take()[1] != ")":
                            pass
                        take()
                        break
                if value in ("input", "output"):
                    for name in names:
                        if width is None:
                            self.ports[name] = value
                        else:
                            step = 1 if width[1] >= width[0] else -1
                            for bit in range(width[0], width[1] + step, step):
                                self.ports[f"{name}[{bit}]"] = value
                continue
            if value == "endmodule":
                continue
            if value == "assign":
                raise ValueError("assign statements are not read")
            master = value
            name = take()[1]
            if take()[1] != "(":
                raise ValueError(f"cell {name}: no pin list")
            pins = {}
            while True:
                kind, value = take()
                if value == ")":
                    break
                if value == ",":
                    continue
                if value != ".":
                    raise ValueError(f"cell {name}: pin list not by name")
                pin = take()[1]
                take()
                if peek() == ("sym", ")"):
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1 and not pin.endswith("]") and f"{pin}[0]" not in self.masters.get(master, {}).get("pins", {}):
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if take()[1] != ";":
                raise ValueError(f"cell {name}: no closing semicolon")
            self.cells[name] = (master, pins)

    def direction(self, master, pin):
        view = self.masters.get(master)
        if view is None:
            raise KeyError(f"no LEF view of {master}")
        if pin not in view["pins"]:
            raise KeyError(f"{master} has no pin {pin}")
        return view["pins"][pin]

    def index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b") or net.startswith("1'h"):
                    raise ValueError(f"{name}/{pin}: constant connections are not read")
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        view = self.masters[master]
        if view["class"] == "BLOCK":
            return "macro"
        if any(SEQUENTIAL_PIN.match(pin) for pin in view["pins"]):
            return "sequential"
        for prefix, value in TIE_VALUE.items():
            if master.startswith(prefix):
                return "tie"
        return "logic"


# names
def register_name(name):
    return name.split("$_", 1)[0]


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def family(master):
    return re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "", master)


def by_rtl(name):
    return "$_" not in name and not re.fullmatch(r"_\d+_", name)


def tcl(text):
    if re.search(r"[{}\\\s]", text.replace("\\[", "").replace("\\]", "")):
        raise ValueError(f"name {text} cannot go into braces")
    return "{" + text + "}"


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def database_net(name, base):
    # Port nets keep their bus form, other names carry escaped brackets.
    if name in base.ports:
        return name
    return database_name(name)


class Import:
    def __init__(self, new, base, prefix):
        self.new = new
        self.base = base
        self.prefix = prefix
        self.base_registers = {}
        for name, (master, _) in base.cells.items():
            if base.kind(name) == "sequential":
                self.base_registers.setdefault(register_name(name), name)
        self.net_map = {}
        self.cell_map = {}
        self.new_cells = {}
        self.new_flops = {}
        self.new_nets = set()
        self.connections = []
        self.boundary = defaultdict(set)
        self.renamed = []
        self.resized_kit = []
        self.ties = 0
        self.pending = []
        self.matcher = None
        self.new_signatures = None
        self.least_ones = 0

    def fresh_net(self, name):
        net = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        if net in self.base.drivers or net in self.base.loads or net in self.new_nets:
            raise ValueError(f"new net name {net} is taken")
        self.new_nets.add(net)
        return net

    def base_pin_net(self, cell, pin, reason):
        master, pins = self.base.cells[cell]
        if pin not in self.base.masters[master]["pins"]:
            raise ValueError(f"{cell} ({master}) has no pin {pin}")
        self.boundary[reason].add(cell)
        if pin in pins:
            return pins[pin]
        net = self.fresh_net(f"{cell}_{pin}")
        self.connections.append((database_name(cell), pin, net))
        return net

    def port_net(self, port):
        # Follow the port through its buffer to the net that the logic reads.
        net = port
        while True:
            sinks = [load for load in self.base.loads.get(net, []) if load[0] != "port"]
            if len(sinks) != 1:
                return net
            cell, _ = sinks[0]
            master, pins = self.base.cells[cell]
            if not family(master).startswith("BUF"):
                return net
            outputs = [pins[pin] for pin, direction in self.base.masters[master]["pins"].items() if direction == "OUTPUT" and pin in pins]
            if len(outputs) != 1:
                return net
            self.boundary["input port buffer"].add(cell)
            net = outputs[0]

    def map_net(self, net):
        if net in self.net_map:
            return self.net_map[net]
        driver = self.new.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the patched netlist has no driver")
        cell, pin = driver
        if cell == "port":
            mapped = self.port_net(net)
            self.boundary["input port"].add(net)
        else:
            master, pins = self.new.cells[cell]
            kind = self.new.kind(cell)
            if kind in ("sequential", "macro"):
                base_cell = cell if cell in self.base.cells else self.base_registers.get(register_name(cell)) if kind == "sequential" else None
                if base_cell is not None:
                    if base_cell != cell:
                        self.renamed.append((cell, base_cell))
                    mapped = self.base_pin_net(base_cell, pin, kind)
                elif kind == "sequential" and not by_rtl(cell):
                    mapped = self.fresh_net(net)
                    if cell not in self.new_flops:
                        self.new_flops[cell] = master
                        self.pending.append((cell, "D"))
                    self.connections.append((database_name(cell), pin, mapped))
                else:
                    raise ValueError(f"{kind} {cell} is missing from the database")
            elif kind == "tie":
                mapped = self.fresh_net(net)
                self.ties += 1
                self.new_cells[f"{self.prefix}tie{self.ties}"] = (master, {pin: mapped})
            elif by_rtl(cell) and cell in self.base.cells:
                base_master = self.base.cells[cell][0]
                if family(base_master) != family(master):
                    raise ValueError(f"kit cell {cell} is {base_master} in the database and {master} in the patched netlist")
                if base_master != master:
                    self.resized_kit.append((cell, master, base_master))
                mapped = self.base_pin_net(cell, pin, "kit cell")
            else:
                if self.matcher is not None and cell not in self.cell_map:
                    signature = self.new_signatures.value(net)
                    ones = bin(signature).count("1")
                    if self.least_ones <= ones <= self.new_signatures.width - self.least_ones and signature in self.matcher:
                        mapped = self.matcher[signature]
                        self.boundary["matched net"].add(mapped)
                        self.net_map[net] = mapped
                        return mapped
                if cell not in self.cell_map:
                    copy_name = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", cell).strip("_")
                    copy = {}
                    self.new_cells[copy_name] = (master, copy)
                    self.cell_map[cell] = copy_name
                    for other_pin, other_net in pins.items():
                        if self.new.direction(master, other_pin) == "OUTPUT" and (other_pin == pin or self.new.loads.get(other_net)):
                            copy[other_pin] = self.fresh_net(other_net)
                            self.net_map[other_net] = copy[other_pin]
                    for other_pin, other_net in pins.items():
                        if self.new.direction(master, other_pin) != "OUTPUT":
                            copy[other_pin] = self.map_net(other_net)
                return self.net_map[net]
        self.net_map[net] = mapped
        return mapped


# endpoints
def read_endpoints(path):
    endpoints = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("register", "pin", "port"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            endpoints.append((words[0], words[1], number))
    return endpoints


def match_endpoints(endpoints, new):
    found = []
    for kind, text, number in endpoints:
        matches = []
        if kind == "register":
            expression = pattern(text)
            for name in new.cells:
                if new.kind(name) == "sequential" and expression.match(register_name(name)):
                    matches.append((name, "D"))
        elif kind == "pin":
            cell_text, _, pin_text = text.rpartition("/")
            cell_expression = pattern(cell_text)
            pin_expression = pattern(pin_text)
            for name, (master, pins) in new.cells.items():
                if cell_expression.match(name):
                    matches.extend((name, pin) for pin in pins if pin_expression.match(pin))
        else:
            expression = pattern(text)
            matches.extend(("port", port) for port, direction in new.ports.items() if direction == "output" and expression.match(port))
        if not matches:
            raise ValueError(f"endpoint line {number} ({kind} {text}) matches nothing in the patched netlist")
        print(f"eco_cones: {kind} {text}: {len(matches)} endpoints")
        found.extend(matches)
    return found


# dead gates
def sweep(base, disconnected, protected_nets):
    loads = {net: list(sinks) for net, sinks in base.loads.items()}
    removed = []
    removed_set = set()
    queue = list(disconnected)
    while queue:
        net = queue.pop()
        if loads.get(net) or net in protected_nets:
            continue
        driver = base.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in removed_set:
            continue
        cell = driver[0]
        master, pins = base.cells[cell]
        kind = base.kind(cell)
        if kind in ("sequential", "macro") or cell.startswith("clkbuf"):
            continue
        outputs = [net_name for pin, net_name in pins.items() if base.direction(master, pin) == "OUTPUT"]
        inputs = [(pin, net_name) for pin, net_name in pins.items() if base.direction(master, pin) != "OUTPUT"]
        if any(loads.get(out) or out in protected_nets for out in outputs):
            continue
        if any(net_name in base.ports for _, net_name in inputs) or any(out in base.ports for out in outputs):
            continue
        removed.append(cell)
        removed_set.add(cell)
        for pin, net_name in inputs:
            loads[net_name] = [load for load in loads.get(net_name, []) if load != (cell, pin)]
            queue.append(net_name)
    dead_nets = set()
    for cell in removed:
        master, pins = base.cells[cell]
        for pin, net_name in pins.items():
            if net_name in base.ports:
                continue
            driver = base.drivers.get(net_name)
            if (driver is None or driver[0] in removed_set) and not loads.get(net_name) and net_name not in protected_nets:
                dead_nets.add(net_name)
    return removed, sorted(dead_nets)


def main():
    parser = argparse.ArgumentParser(description="copy the fan-in cones of an ECO's endpoints from the patched netlist into the routed database")
    parser.add_argument("--netlist", required=True, help="patched synthesized netlist")
    parser.add_argument("--base", required=True, help="netlist written from the routed database")
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="cell functions, for reuse of equal database nets")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for net matching")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--edits", required=True, help="Tcl file of database edits")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    # read both netlists
    masters = read_lef_pins(args.lef)
    print(f"eco_cones: {len(masters)} masters from {len(args.lef)} LEF files")
    new = Netlist(args.netlist, masters)
    print(f"eco_cones: patched netlist {len(new.cells)} cells")
    base = Netlist(args.base, masters)
    print(f"eco_cones: database netlist {len(base.cells)} cells")

    # copy every endpoint's cone, and those of new registers
    work = Import(new, base, args.prefix)

    # match nets of the patched netlist to database nets of the same function
    # Nets that take one value in nearly every pattern are never matched,
    # since such rare events cannot tell near-equal functions apart. The
    # equivalence check of the routed netlist proves every match.
    if args.liberty:
        random.seed(args.seed)
        functions = read_functions(args.liberty)
        seeds = {}
        base_signatures = Signatures(base, functions, args.patterns, seeds)
        work.new_signatures = Signatures(new, functions, args.patterns, seeds)
        work.least_ones = args.patterns // 64
        work.matcher = {}
        for net, (cell, pin) in sorted(base.drivers.items()):
            if cell == "port" or base.kind(cell) != "logic" or cell.startswith("clkbuf"):
                continue
            signature = base_signatures.value(net)
            work.matcher.setdefault(signature, net)
        print(f"eco_cones: {len(work.matcher)} database net functions from {len(functions)} cell views")
    endpoints = match_endpoints(read_endpoints(args.endpoints), new)
    work.pending.extend(endpoints)
    endpoint_edits = []
    disconnected = set()
    seen = set()
    while work.pending:
        cell, pin = work.pending.pop(0)
        if (cell, pin) in seen:
            continue
        seen.add((cell, pin))
        if cell == "port":
            buffer_cell, buffer_pin = base.drivers.get(pin, (None, None))
            if buffer_cell is None or buffer_cell == "port":
                raise ValueError(f"output port {pin} has no driver in the database")
            buffer_master, buffer_pins = base.cells[buffer_cell]
            inputs = [name for name in buffer_pins if base.direction(buffer_master, name) != "OUTPUT"]
            if not family(buffer_master).startswith("BUF") or len(inputs) != 1:
                raise ValueError(f"output port {pin} is driven by {buffer_cell} ({buffer_master}), not a port buffer")
            target_cell, target_pin = buffer_cell, inputs[0]
            net = pin
        else:
            net = new.cells[cell][1].get(pin)
            if net is None:
                raise ValueError(f"endpoint {cell}/{pin} is unconnected in the patched netlist")
            target_cell, target_pin = cell, pin
            if cell not in work.new_flops:
                if new.kind(cell) == "sequential":
                    base_cell = cell if cell in base.cells else work.base_registers.get(register_name(cell))
                else:
                    base_cell = cell if cell in base.cells else None
                if base_cell is None:
                    if new.kind(cell) != "sequential" or by_rtl(cell):
                        raise ValueError(f"endpoint {cell} is missing from the database")
                    work.new_flops[cell] = new.cells[cell][0]
                    for other_pin, other_net in new.cells[cell][1].items():
                        if new.direction(new.cells[cell][0], other_pin) == "OUTPUT":
                            work.map_net(other_net)
                else:
                    if base_cell != cell:
                        work.renamed.append((cell, base_cell))
                    target_cell = base_cell
        mapped = work.map_net(net)
        if target_cell in base.cells:
            old = base.cells[target_cell][1].get(target_pin)
            if old is not None and old != mapped:
                disconnected.add(old)
        endpoint_edits.append((database_name(target_cell), target_pin, mapped))

    # the new registers' clock pins go on a clock leaf net in the stage
    for cell, master in work.new_flops.items():
        clock = [net for pin, net in new.cells[cell][1].items() if SEQUENTIAL_PIN.match(pin)]
        if clock != ["clk"]:
            raise ValueError(f"new register {cell} is clocked by {clock}, not the port clk")

    # sweep the gates that drive nothing after the endpoints moved
    # Nets that the new cones read stay, even where their old loads go.
    for target_cell, target_pin, mapped in endpoint_edits:
        name = target_cell.replace("\\[", "[").replace("\\]", "]")
        if name in base.cells and target_pin in base.cells[name][1]:
            base.loads[base.cells[name][1][target_pin]] = [
                load for load in base.loads[base.cells[name][1][target_pin]] if load != (name, target_pin)]
    read_nets = {net for _, pins in work.new_cells.values() for net in pins.values()} | {net for _, _, net in endpoint_edits}
    removed, dead_nets = sweep(base, disconnected, read_nets)

    # write the edits
    # The stage reads the nets and registers first and applies the edits as
    # one procedure inside its incremental routing session.
    base_read = sorted({net for _, pins in work.new_cells.values() for net in pins.values() if net not in work.new_nets}
                       | {net for _, _, net in endpoint_edits if net not in work.new_nets})
    with open(args.edits, "w") as stream:
        stream.write("# ECO database edits\n\n")
        stream.write("# database nets that the new cones read\nset eco_read_nets {\n")
        stream.writelines(f"  {tcl(database_net(net, base))}\n" for net in base_read)
        stream.write("}\n\n# new registers and their masters\nset eco_new_registers {\n")
        stream.writelines(f"  {tcl(database_name(cell))} {master}\n" for cell, master in sorted(work.new_flops.items()))
        stream.write("}\n\nproc eco_apply_edits {} {\n  # add the nets\n")
        for net in sorted(work.new_nets):
            stream.write(f"  eco_add_net {tcl(net)}\n")
        stream.write("\n  # add the registers\n")
        for cell, master in sorted(work.new_flops.items()):
            stream.write(f"  eco_add_cell {tcl(database_name(cell))} {master}\n")
        stream.write("\n  # add the cells\n")
        for cell, (master, pins) in sorted(work.new_cells.items()):
            stream.write(f"  eco_add_cell {tcl(cell)} {master}\n")
            for pin, net in sorted(pins.items()):
                stream.write(f"  eco_connect {tcl(cell)} {pin} {tcl(database_net(net, base))}\n")
        stream.write("\n  # join register and boundary pins\n")
        for cell, pin, net in work.connections:
            stream.write(f"  eco_connect {tcl(cell)} {pin} {tcl(net)}\n")
        stream.write("\n  # move the endpoints\n")
        for cell, pin, net in endpoint_edits:
            stream.write(f"  eco_connect {tcl(cell)} {pin} {tcl(database_net(net, base))}\n")
        stream.write("\n  # remove the dead gates and nets\n")
        for cell in removed:
            stream.write(f"  eco_remove_cell {tcl(database_name(cell))}\n")
        for net in dead_nets:
            stream.write(f"  eco_remove_net {tcl(database_net(net, base))}\n")
        stream.write("}\n")

    # write the summary
    by_master = defaultdict(int)
    for master, _ in work.new_cells.values():
        by_master[master] += 1
    removed_by_master = defaultdict(int)
    for cell in removed:
        removed_by_master[base.cells[cell][0]] += 1
    lines = [
        f"endpoints {len(endpoint_edits)}",
        f"cells_added {len(work.new_cells) + len(work.new_flops)}",
        f"registers_added {len(work.new_flops)}",
        f"tie_cells_added {work.ties}",
        f"cells_removed {len(removed)}",
        f"nets_added {len(work.new_nets)}",
        f"nets_removed {len(dead_nets)}",
        f"nets_reconnected {len(disconnected)}",
        f"database_nets_read {len(base_read)}",
    ]
    for reason, cells in sorted(work.boundary.items()):
        lines.append(f"boundary {reason.replace(' ', '_')} {len(cells)}")
    lines.append("")
    lines.append("# new registers")
    lines.extend(f"{cell} {master}" for cell, master in sorted(work.new_flops.items()))
    lines.append("# registers named differently in the database (patched name, database name)")
    lines.extend(f"{new_name} {base_name}" for new_name, base_name in sorted(set(work.renamed)))
    lines.append("# kit cells read at their database size (cell, patched master, database master)")
    lines.extend(" ".join(item) for item in sorted(set(work.resized_kit)))
    lines.append("# input ports read")
    lines.extend(sorted(work.boundary.get("input port", [])))
    lines.append("# cells added by master")
    lines.extend(f"{master} {count}" for master, count in sorted(by_master.items()))
    lines.append("# cells removed")
    lines.extend(f"{cell} {base.cells[cell][0]}" for cell in removed)
    lines.append("# cells removed by master")
    lines.extend(f"{master} {count}" for master, count in sorted(removed_by_master.items()))
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[:8 + len(work.boundary)]:
        print(f"eco_cones: {line}")
    print(f"eco_cones: wrote {args.edits} and {args.summary}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        sys.exit(main())
    except (ValueError, KeyError) as error:
        print(f"eco_cones: FAIL, {error}")
        sys.exit(1)
