#!/usr/bin/env python3
# Threshold voltage mix

import argparse
import re
import sys
from collections import Counter

NAME = "VT_MIX"

SLVT_MAX_PCT = 35.0
CELL_NAME = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>L|SL|R|SRAM)$")
MACRO_NAME = re.compile(r"^fake(ram|regfile)\w*$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Fill, decap and tap cells carry no logic, so the share leaves them out.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class CheckError(Exception):
    pass


def say(message):
    print(f"vt_mix: {message}", flush=True)


VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\"[^\"]*\"|[A-Za-z_][\w$]*|[^\s\w]|\d\w*|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "specify", "timescale"}


def netlist_masters(path, top):
    """Count the leaf instances under the top module of a structural netlist, by master."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = {}
    current = None
    statement = []
    line = 1
    for token in VERILOG_TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            line += token.count("\n")
            continue
        if current is None:
            if token == "module":
                statement = ["module"]
                current = ""
            elif token.startswith("`"):
                continue
            continue
        if token == "endmodule":
            if statement:
                raise CheckError(f"{path}: module {current} ends inside a statement")
            current = None
            continue
        statement.append(token)
        if token != ";":
            continue
        words = statement
        statement = []
        if words[0] == "module":
            current = words[1].lstrip("\\")
            if current in modules:
                raise CheckError(f"{path}: module {current} is defined twice")
            modules[current] = Counter()
            continue
        if words[0] in DECLARATIONS or words[0] in ("`", "end", "endspecify"):
            continue
        # master [#( ... )] name ( connections ) ;
        master = words[0].lstrip("\\")
        index = 1
        if words[index] == "#":
            depth = 0
            while True:
                index += 1
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            index += 1
        if index + 1 >= len(words) or words[index + 1] != "(" or words[-2] != ")":
            raise CheckError(f"{path}: unreadable statement in module {current}: {' '.join(words[:8])}")
        modules[current][master] += 1
    if current is not None:
        raise CheckError(f"{path}: module {current} has no endmodule")
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")

    totals = Counter()

    def expand(module, times, depth):
        if depth > 64:
            raise CheckError(f"{path}: the hierarchy under {top} loops")
        for master, count in modules[module].items():
            if master in modules:
                expand(master, times * count, depth + 1)
            else:
                totals[master] += times * count

    expand(top, 1, 0)
    return totals


def def_masters(path):
    """Count the components of a DEF by master."""
    totals = Counter()
    expected = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        inside = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    inside = True
                    expected = int(words[1])
                continue
            if words[0] == "END":
                if words[1:2] != ["COMPONENTS"]:
                    raise CheckError(f"DEF line {number}: COMPONENTS ends with {line.strip()}")
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"DEF line {number}: unreadable component")
                totals[words[2]] += 1
            elif words[0] != "+":
                raise CheckError(f"DEF line {number}: unreadable component line")
        else:
            raise CheckError("the DEF has no complete COMPONENTS section")
    if sum(totals.values()) != expected:
        raise CheckError(f"the DEF announces {expected} components and holds {sum(totals.values())}")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of each threshold voltage.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="structural Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--top", default="rbm")
    parser.add_argument("--max-slvt", type=float, default=SLVT_MAX_PCT, help="percent")
    args = parser.parse_args()

    try:
        if args.netlist:
            say(f"reading {args.netlist}")
            masters = netlist_masters(args.netlist, args.top)
        else:
            say(f"reading {args.def_file}")
            masters = def_masters(args.def_file)
    except CheckError as error:
        print(f"vt_mix: error, {error}")
        print(f"{NAME} FAIL error")
        return 1

    by_vt = Counter()
    left_out = Counter()
    others = Counter()
    for master, count in masters.items():
        match = CELL_NAME.match(master)
        if not match:
            others[master] += count
        elif PHYSICAL_ONLY.match(match.group("base")):
            left_out[match.group("base")] += count
        else:
            by_vt[VT_NAMES[match.group("vt")]] += count
    cells = sum(by_vt.values())
    unknown = sorted(master for master in others if not MACRO_NAME.match(master))
    if unknown:
        print(f"vt_mix: error, {len(unknown)} masters are neither kit cells nor macros, such as {unknown[0]}")
        print(f"{NAME} FAIL error")
        return 1
    if cells == 0:
        print("vt_mix: error, no standard cell found")
        print(f"{NAME} FAIL error")
        return 1

    say(f"{'Vt':<6} {'cells':>8} {'share':>8}")
    for vt in ("LVT", "SLVT", "RVT", "SRAM"):
        if by_vt[vt] or vt in ("LVT", "SLVT"):
            say(f"{vt:<6} {by_vt[vt]:>8} {100.0 * by_vt[vt] / cells:>7.2f}%")
    say(f"{'total':<6} {cells:>8}")
    if left_out:
        say("left out: " + ", ".join(f"{count} {base}" for base, count in sorted(left_out.items())))
    if others:
        say("not standard cells: " + ", ".join(f"{count} {master}" for master, count in sorted(others.items())))

    share = 100.0 * by_vt["SLVT"] / cells
    failed = share > args.max_slvt
    if failed:
        say(f"miss: SLVT is {share:.2f}% of the cells, over {args.max_slvt:.0f}%")
    print(f"{NAME} {'FAIL' if failed else 'PASS'} slvt={share:.2f}% lvt={by_vt['LVT']} slvt_cells={by_vt['SLVT']} "
          f"cells={cells}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"vt_mix: crashed, {type(error).__name__}: {error}")
        print(f"{NAME} FAIL crash")
        sys.exit(1)
