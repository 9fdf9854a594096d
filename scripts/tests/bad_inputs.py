#!/usr/bin/env python3
# Bad inputs for the layout checks

import argparse
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, SCRIPTS)

import conformance  # noqa: E402

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TECH_LEF = os.path.join(KIT_LEF, "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(KIT_LEF, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram7_64x28.lef", "fakeregfile_128x64.lef")]


class SetupError(Exception):
    pass


def say(message):
    print(f"bad_inputs: {message}", flush=True)


def run(command, log, env=None):
    """Run a check, keep its output in a log and return (exit code, output)."""
    say("running " + " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout


def verdict(output, name):
    lines = [line for line in output.splitlines() if line.startswith(name + " ")]
    return lines[-1] if lines else ""


def figure(line, key):
    match = re.search(rf"\b{key}=(\d+)", line)
    return int(match.group(1)) if match else None


def expect_failure(name, code, output, needles):
    """A bad input passes the test only when the check fails for the reason that the edit made."""
    line = verdict(output, name)
    problems = []
    if code == 0:
        problems.append("the check exited 0")
    if not line.startswith(f"{name} FAIL"):
        problems.append(f"the last verdict is '{line or 'missing'}'")
    elif line.split()[2:3] in (["error"], ["crash"]):
        problems.append(f"the check could not run: {line}")
    for needle in needles:
        if needle not in output:
            problems.append(f"no line says '{needle}'")
    return problems


def splice(source, target, edits):
    """Copy a text file with byte ranges replaced; edits are (start, end, text)."""
    with open(source, "rb") as handle:
        data = handle.read()
    pieces = []
    last = 0
    for start, end, text in sorted(edits):
        pieces.append(data[last:start])
        pieces.append(text.encode())
        last = end
    pieces.append(data[last:])
    with open(target, "wb") as handle:
        handle.write(b"".join(pieces))


def statement_range(path, offset):
    with open(path, "rb") as handle:
        handle.seek(offset)
        data = b""
        while not data.rstrip().endswith(b";"):
            line = handle.readline()
            if not line:
                raise SetupError("a statement of the DEF has no end")
            data += line
    return offset, offset + len(data), data.decode()


# conformance report

def conformance_case(args, work):
    library = {"layers": {}, "vias": {}, "macros": {}}
    conformance.read_lef([TECH_LEF] + CELL_LEFS, library)
    say(f"reading {args.def_file}")
    design = conformance.read_def(args.def_file)
    edits = []
    needles = []

    # move one padded cell against its west neighbour
    rows = {}
    for name, (master, _, position, orient) in design.components.items():
        macro = library["macros"][master]
        if position is None or not macro["class"].startswith("CORE") or macro["class"] == "CORE SPACER":
            continue
        width = round(macro["size"][0] * design.dbu)
        rows.setdefault(position[1], []).append((position[0], position[0] + width, name, master, orient))
    moved = None
    for y, cells in sorted(rows.items()):
        cells.sort()
        # The flop must keep its east site free, so the move adds a miss and clears none.
        for left, cell, right in zip(cells, cells[1:], cells[2:]):
            macro = library["macros"][cell[3]]
            if (conformance.needs_padding(macro) and cell[0] - left[1] >= 2 * design.row_step
                    and right[0] - cell[1] >= design.row_step):
                moved = (cell, left[1], y)
                break
        if moved:
            break
    if not moved:
        raise SetupError("no padded cell with free sites on both sides")
    cell, new_x, y = moved
    with open(args.def_file, "rb") as handle:
        data = handle.read()
    pattern = re.compile(rb"^\s*- " + re.escape(cell[2].encode()) + rb" .*?\( (\d+) (\d+) \) (\w+) ;", re.M)
    match = pattern.search(data)
    if not match:
        raise SetupError(f"cannot find the component {cell[2]}")
    edits.append((match.start(1), match.end(1), str(new_x)))
    say(f"moving padded cell {cell[2]} west by {(cell[0] - new_x) / design.dbu:.3f} um to abut its neighbour")

    if not args.placed:
        # move a clock wire above the leaf buffers from M6 or M7 to M3
        instance_nets = {}
        for net_name, net in design.nets.items():
            for instance, pin in net[0]:
                if instance != "PIN":
                    instance_nets.setdefault(instance, []).append((pin, net_name))
        nets, _ = conformance.trace_clock(design, library, "clk", instance_nets)
        trunk = sorted(net for net, leaf in nets.items() if not leaf and design.nets[net][2])
        if not trunk:
            raise SetupError("no clock net above the leaf buffers has wires")
        # A wire of 3 um or more cannot pass for pin access, so moving it must add a miss.
        wire = re.compile(r"(?:ROUTED|NEW) (M[67])(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                          r"\( (\*|-?\d+) (\*|-?\d+)")
        chosen = None
        for name in trunk:
            start, end, text = statement_range(args.def_file, design.nets[name][3])
            for found in wire.finditer(text):
                x1, y1 = int(found.group(2)), int(found.group(3))
                x2 = x1 if found.group(4) == "*" else int(found.group(4))
                y2 = y1 if found.group(5) == "*" else int(found.group(5))
                if abs(x2 - x1) + abs(y2 - y1) >= 3 * design.dbu:
                    chosen = name
                    offset = start + len(text[:found.start(1)].encode())
                    edits.append((offset, offset + 2, "M3"))
                    say(f"moving a {(abs(x2 - x1) + abs(y2 - y1)) / design.dbu:.1f} um {found.group(1)} wire of "
                        f"clock net {name} to M3")
                    break
            if chosen:
                break
        if chosen is None:
            # Without a long M6 or M7 wire to move, a 5 um M3 wire is added at the net's first point.
            chosen = trunk[0]
            start, end, text = statement_range(args.def_file, design.nets[chosen][3])
            point = re.search(r"(?:ROUTED|NEW) M\d+(?: TAPER)? \( (-?\d+) (-?\d+)", text)
            if not point:
                raise SetupError(f"clock net {chosen} has no wire point")
            x, y = int(point.group(1)), int(point.group(2))
            close = start + len(text.rstrip()[:-1].encode())
            edits.append((close, close, f"\n      NEW M3 ( {x} {y} ) ( {x + 5 * design.dbu} * ) "))
            say(f"adding a 5 um M3 wire to clock net {chosen}")
        needles.append(f"clock net {chosen}:")

        # put a signal wire on a reserved M7 track
        origin, count, step = design.tracks[("M7", "X")]
        x = origin + 4 * step * (count // 8)
        signal = next((name for name, net in design.nets.items()
                       if net[2] and net[1] == "SIGNAL" and name not in nets), None)
        if signal is None:
            raise SetupError("no routed signal net")
        start, end, text = statement_range(args.def_file, design.nets[signal][3])
        close = start + len(text.rstrip()[:-1].encode())
        y0 = (design.die[1] + design.die[3]) // 2
        edits.append((close, close, f"\n      NEW M7 ( {x} {y0} ) ( * {y0 + 2000} ) "))
        say(f"adding an M7 wire of net {signal} on the reserved track at x {x / design.dbu:.3f} um")
        needles.append(f"reserved track: net {signal}")

    bad = os.path.join(work, "conformance_bad.def")
    splice(args.def_file, bad, edits)
    lefs = [item for lef in [TECH_LEF] + CELL_LEFS for item in ("--lef", lef)]
    mode = ["--placed"] if args.placed else []
    script = os.path.join(SCRIPTS, "conformance.py")
    _, before = run([sys.executable, script, "--def", args.def_file] + lefs + mode,
                    os.path.join(work, "conformance_real.log"))
    code, after = run([sys.executable, script, "--def", bad] + lefs + mode + ["--list", "100000"],
                      os.path.join(work, "conformance_bad.log"))
    problems = expect_failure("CONFORMANCE", code, after, needles)
    real, edited = verdict(before, "CONFORMANCE"), verdict(after, "CONFORMANCE")
    keys = ["padding"] + ([] if args.placed else ["clock_layers", "reserved_m7"])
    for key in keys:
        old, new = figure(real, key), figure(edited, key)
        if old is None or new is None or new <= old:
            problems.append(f"{key} went from {old} to {new}, not up")
        else:
            say(f"{key} went from {old} on the real DEF to {new} on the bad one")
    return problems


# outline

def outline_case(args, work):
    with open(args.def_file) as handle:
        lines = handle.readlines()
    rows = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
    if not rows:
        raise SetupError("the DEF has no rows")
    cut = min(rows) + (max(rows) - min(rows)) * 3 // 4
    bad = os.path.join(work, "outline_bad.def")
    kept = [line for line in lines if not (line.startswith("ROW ") and int(line.split()[4]) > cut)]
    with open(bad, "w") as handle:
        handle.writelines(kept)
    say(f"removing {len(lines) - len(kept)} rows above y {cut}, so the core is a quarter lower")
    die = next(line for line in lines if line.startswith("DIEAREA")).split()
    width = (int(die[6]) - int(die[2])) / int(next(line for line in lines if line.startswith("UNITS")).split()[3])
    lefs = [item for lef in CELL_LEFS for item in ("--lef", lef)]
    code, output = run([sys.executable, os.path.join(SCRIPTS, "outline.py"), "--def", bad] + lefs +
                       ["--die-width", f"{width + 1.0:.3f}"], os.path.join(work, "outline_bad.log"))
    return expect_failure("OUTLINE", code, output, ["miss: core aspect", "miss: die width"])


# pin edges

def pin_edges_case(args, work):
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    tracks = re.search(r"^TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER M7", text, re.M)
    if not tracks:
        raise SetupError("the DEF has no M7 tracks")
    origin, step = int(tracks.group(1)), int(tracks.group(2))

    def pin_statement(name):
        match = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?;\n", text, re.M | re.S)
        if not match:
            raise SetupError(f"the DEF has no pin {name}")
        return match

    edits = []
    # move seg_tvalid from the west edge to the east edge
    match = pin_statement("seg_tvalid")
    place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(0))
    x = die[2] - (int(place.group(2)) - die[0])
    edits.append((match.start() + place.start(2), match.start() + place.end(2), str(x)))
    say("moving seg_tvalid to the east edge")
    # centre clk on a reserved M7 track
    match = pin_statement("clk")
    place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(0))
    period = 4 * step
    x = origin + round((int(place.group(2)) - origin) / period) * period
    edits.append((match.start() + place.start(2), match.start() + place.end(2), str(x)))
    say(f"centring clk on the reserved M7 track at x {x / units:.3f} um")
    # drop apb_psel
    match = pin_statement("apb_psel")
    edits.append((match.start(), match.end(), ""))
    say("removing the pin apb_psel")

    pieces = []
    last = 0
    for start, end, new in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(new)
        last = end
    pieces.append(text[last:])
    bad = os.path.join(work, "pin_edges_bad.def")
    with open(bad, "w") as handle:
        handle.write("".join(pieces))
    command = [sys.executable, os.path.join(SCRIPTS, "pin_edges.py"), "--def", bad, "--tech-lef", TECH_LEF,
               "--netlist", args.netlist]
    code, output = run(command, os.path.join(work, "pin_edges_bad.log"))
    return expect_failure("PIN_EDGES", code, output, [
        "port seg_tvalid is on the east edge", "clk at x", "reserved track", "port apb_psel of the netlist is missing"])


# threshold voltage mix

def vt_mix_case(args, work):
    bad = os.path.join(work, "vt_mix_bad.v")
    with open(args.netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"\b(\w+)_ASAP7_75t_L\b", r"\1_ASAP7_75t_SL", text)
    if count == 0:
        raise SetupError("the netlist has no LVT cell")
    with open(bad, "w") as handle:
        handle.write(text)
    say(f"turning {count} LVT instances into SLVT")
    code, output = run([sys.executable, os.path.join(SCRIPTS, "vt_mix.py"), "--netlist", bad],
                       os.path.join(work, "vt_mix_bad.log"))
    return expect_failure("VT_MIX", code, output, ["miss: SLVT is"])


# clock report

def clock_report_case(args, work):
    sdc = os.path.join(work, "clock_bad.sdc")
    shutil.copyfile(args.sdc, sdc)
    with open(sdc, "a") as handle:
        handle.write("\n# far below any real tree\nset_max_transition -clock_path 1.0 [get_clocks clk]\n")
    say("adding a 1 ps clock path slew limit to a copy of the SDC")
    env = dict(os.environ, CLOCK_DEF=args.def_file, CLOCK_SDC=sdc, CLOCK_CORNERS="ss", CLOCK_MODES="func")
    if args.spef_ss:
        env["CLOCK_SPEF_SS"] = args.spef_ss
    command = ["openroad", "-exit", "-no_init", os.path.join(SCRIPTS, "clock_report.tcl")]
    code, output = run(command, os.path.join(work, "clock_bad_slew.log"), env)
    problems = expect_failure("CLOCK_REPORT", code, output, ["ps slew limit"])

    say("giving the clock report a SPEF that does not exist")
    env = dict(env, CLOCK_SDC=args.sdc, CLOCK_SPEF_SS=os.path.join(work, "missing.spef"))
    code, output = run(command, os.path.join(work, "clock_bad_spef.log"), env)
    line = verdict(output, "CLOCK_REPORT")
    if code == 0 or not line.startswith("CLOCK_REPORT FAIL") or "cannot read" not in output:
        problems.append(f"a missing SPEF gave '{line or 'no verdict'}'")
    return problems


# scan

def scan_case(args, work):
    with open(args.def_file) as handle:
        text = handle.read()
    found = re.search(r"^( *- (\S+) )SDFHx1_ASAP7_75t_L\b", text, re.M)
    if not found:
        raise SetupError("the DEF has no SDFHx1_ASAP7_75t_L")
    name = found.group(2)
    bad = os.path.join(work, "scan_bad.def")
    edited = text[:found.start()] + found.group(1) + "DFFHQNx1_ASAP7_75t_L" + text[found.end():]
    for pin in ("SI", "SE"):
        edited, count = re.subn(r"\( " + re.escape(name) + r" " + pin + r" \)", "", edited)
        if count != 1:
            raise SetupError(f"{name} {pin} is on {count} nets")
    with open(bad, "w") as handle:
        handle.write(edited)
    say(f"making {name} a DFFHQNx1 without its scan pins")
    env = dict(os.environ, RBM_SCAN_DEF=bad)
    code, output = run(["openroad", "-exit", "-no_init", os.path.join(SCRIPTS, "check_scan.tcl")],
                       os.path.join(work, "scan_bad.log"), env=env)
    problems = []
    if code == 0:
        problems.append("the check exited 0")
    if f"check_scan: FAIL {name} is a DFFHQNx1_ASAP7_75t_L, not a scan flop" not in output:
        problems.append(f"no miss for {name}")
    if not re.search(r"^check_scan: FAIL, \d+ misses", output, re.M):
        problems.append("no FAIL verdict")
    return problems



CASES = {
    "conformance": conformance_case,
    "outline": outline_case,
    "pin_edges": pin_edges_case,
    "vt_mix": vt_mix_case,
    "clock_report": clock_report_case,
    "scan": scan_case,
}


def main():
    parser = argparse.ArgumentParser(description="Run each layout check on a bad copy of a real input.")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, or placed with --placed")
    parser.add_argument("--placed", action="store_true", help="the DEF has no wires")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same design")
    parser.add_argument("--sdc", default=os.path.join(os.path.dirname(SCRIPTS), "constraints", "rbm.sdc"))
    parser.add_argument("--spef-ss", help="slow corner SPEF of the DEF")
    parser.add_argument("--only", help="comma-separated checks, default all")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    names = args.only.split(",") if args.only else list(CASES)
    passed = failed = 0
    for name in names:
        if name not in CASES:
            say(f"unknown check {name}")
            failed += 1
            continue
        say(f"{name}: building a bad input")
        try:
            problems = CASES[name](args, args.work)
        except (SetupError, conformance.CheckError, OSError) as error:
            problems = [f"the bad input could not be built: {error}"]
        if problems:
            failed += 1
            for problem in problems:
                say(f"{name}: FAIL, {problem}")
        else:
            passed += 1
            say(f"{name}: PASS, the check failed on the bad input as it should")
    print(f"bad_inputs: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
