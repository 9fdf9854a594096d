#!/usr/bin/env python3
# Hand-off view read-back

import argparse
import concurrent.futures
import fnmatch
import glob
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pin_edges  # noqa: E402

NAME = "CHECK_VIEWS"
TOP = "rbm"
CORNERS = ("ss", "tt", "ff")
COMPARED_CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# views and the comment that opens their first lines
TEXT_VIEWS = {
    "rbm.lef": "#",
    "rbm.v": "//",
    "rbm_physical.v": "//",
    "rbm_lvs.v": "//",
    "rbm.spef": "//",
    "rbm_func.sdc": "#",
    "rbm_shift.sdc": "#",
    "rbm_model.sdc": "#",
    "rbm_ss.lib": "/*",
    "rbm_tt.lib": "/*",
    "rbm_ff.lib": "/*",
}
LINKED_VIEWS = ("rbm_ss.spef", "rbm_tt.spef", "rbm_ff.spef")
BINARY_VIEWS = ("rbm.gds",)

# ports whose timing the models must reproduce
SAMPLE_INPUTS = ("seg_tvalid", "seg_tlast", "seg_tdata[0]", "seg_tdata[511]", "seg_tuser[0]", "sts_ready",
                 "dma_tready", "apb_psel", "apb_pwdata[0]")
SAMPLE_OUTPUTS = ("seg_tready", "sts_valid", "sts_data[0]", "dma_tvalid", "dma_tdata[0]", "dma_tdata[511]",
                  "dma_tkeep[63]", "apb_prdata[0]", "apb_pready")
# inputs that carry no timing arc in the functional mode
UNTIMED_INPUTS = ("clk", "pclk", "scan_en", "test_mode")
# The models come from the layout tool's timer and the read-back from
# OpenSTA, which differ by up to 15 ps on some cells (AO32x1 on the hold path
# of sts_ready). The model may be that much more pessimistic than the block,
# but barely optimistic.
PESSIMISM_PS = 20.0
OPTIMISM_PS = 3.0
# the layout tool's and OpenSTA's figure of one layout, printed to 0.1 ps
# The layout tool counts an output delay from the early clock arrival at its
# reference pin, less the common clock path, and OpenSTA from the late one, so
# their worst slacks are held equal at the other ends only. At the output
# ports the layout tool may be the more pessimistic by any amount.
SLACK_MATCH_PS = 1.0

LEF_LAYERS_COVERED = ("M1", "M2", "M3", "M4", "M5", "M6")
PHYSICAL_MASTERS = ("FILLER", "TAPCELL")
SUPPLY_LAYER = "M9"


class CheckError(Exception):
    pass


def say(message):
    print(f"check_views: {message}", flush=True)


def read_lines(path, count):
    with open(path, "rb") as handle:
        return [handle.readline().decode("utf-8", "replace").rstrip("\n") for _ in range(count)]


def sdc_statements(path):
    """Split an SDC into statements, joining continued lines."""
    statements = []
    current = ""
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if not current and (not text.strip() or text.lstrip().startswith("#")):
                continue
            if text.endswith("\\"):
                current += text[:-1] + " "
                continue
            statements.append(current + text)
            current = ""
    if current:
        statements.append(current)
    return statements


def port_of(statement):
    match = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", statement)
    return match.group(1) if match else None


def run_sessions(jobs, work, count):
    """Run each (name, command, script) in its own process, up to count at once."""
    def run(job):
        name, command, script = job
        script_file = os.path.join(work, f"{name}.tcl")
        with open(script_file, "w") as handle:
            handle.write(script)
        say(f"{name}: {' '.join(command)} {script_file}")
        try:
            result = subprocess.run(command + [script_file], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=1800)
            output, status = result.stdout, result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output, status = f"session did not finish: {error}\n", -1
        with open(os.path.join(work, f"{name}.log"), "w") as handle:
            handle.write(output)
        results = [line.split()[1:] for line in output.splitlines() if line.startswith("RESULT ")]
        errors = [line for line in output.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
        say(f"{name}: exit {status}, {len(results)} results")
        return name, status, results, errors

    with concurrent.futures.ThreadPoolExecutor(max_workers=count) as pool:
        return {name: (status, results, errors) for name, status, results, errors in pool.map(run, jobs)}


def session_failed(outcome, name, misses):
    status, results, errors = outcome[name]
    if status != 0 or errors or not results:
        detail = errors[0] if errors else f"exit {status}, {len(results)} results"
        misses.append(f"{name}: the session failed ({detail}), see its log")
        return True
    return False


def corner_libs(lib_dir, corner):
    name = corner.upper()
    libs = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libs += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{name}_nldm_*.lib*")))
        libs.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_{name}_nldm_220123.lib"))
    for lib in libs:
        if not os.path.isfile(lib):
            raise CheckError(f"the kit has no {lib}")
    return libs


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


# session scripts

LEF_SCRIPT = """
read_lef {tech}
read_lef {lef}
set db [ord::get_db]
puts "RESULT units [[$db getTech] getDbUnitsPerMicron]"
set master [$db findMaster {top}]
if {{$master eq "NULL"}} {{
  puts "Error: no macro {top} in {lef}"
  exit 1
}}
puts "RESULT master [$master getType] [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "RESULT pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "RESULT obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
"""

MODEL_SCRIPT = """
read_liberty {lib}
set cells [get_lib_cells */{top}]
if {{[llength $cells] != 1}} {{
  puts "Error: {lib} holds [llength $cells] cells named {top}"
  exit 1
}}
set cell [lindex $cells 0]
foreach pin [get_lib_pins [get_full_name $cell]/*] {{
  puts "RESULT port [get_name $pin] [get_property $pin direction]"
}}
foreach arc_set [$cell timing_arc_sets] {{
  set ends {{}}
  foreach port [list [$arc_set from] [$arc_set to]] {{
    lappend ends [expr {{$port eq "NULL" ? "-" : [$port name]}}]
  }}
  puts "RESULT arc [join $ends] [$arc_set role]"
}}
"""

COMPARE_SCRIPT = """
read_verilog {wrapper}
link_design {wrapper_top}
read_sdc {sdc}
"""

FIGURE_SCRIPT = """
foreach {{port direction}} {{{ports}}} {{
  foreach side {{max min}} {{
    if {{$direction eq "in"}} {{
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
    }} else {{
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
    }}
    set slack none
    if {{[llength $paths] > 0}} {{
      set slack [get_property [lindex $paths 0] slack]
    }}
    puts "RESULT figure $port $side $slack"
  }}
}}
"""

BLOCK_SCRIPT = """
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_spef {spef}
read_sdc {sdc}
puts "RESULT slack max [format %.1f [worst_slack -max]]"
puts "RESULT slack min [format %.1f [worst_slack -min]]"
"""

# The output ports are cut at the end, after every figure that times them. Each
# path is read before the next search, which frees the paths of the last.
SPLIT_SCRIPT = """
foreach side {{outputs others}} {{
  if {{$side eq "outputs"}} {{
    set paths [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack -group_path_count 1]
  }} else {{
    set_false_path -to [all_outputs]
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
  }}
  if {{[llength $paths] > 0}} {{
    set path [lindex $paths 0]
    puts "RESULT split $side [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
  }}
}}
"""

ANNOTATION_SCRIPT = """
set report [with_output_to_variable text {{report_parasitic_annotation -report_unannotated}}]
set loaded 0
set unloaded 0
foreach line [split $text "\\n"] {{
  set name [string trim $line]
  if {{$name eq "" || [string match "Found *" $name]}} {{
    continue
  }}
  set pins [get_pins -quiet $name]
  if {{[llength $pins] == 0}} {{
    continue
  }}
  set net [get_nets -quiet -of_objects $pins]
  if {{$net ne "" && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0)}} {{
    incr loaded
    puts "RESULT unannotated_loaded $name"
  }} else {{
    incr unloaded
  }}
}}
puts "RESULT annotation $loaded $unloaded"
foreach port [all_inputs] {{
  set net [get_nets -quiet [get_full_name $port]]
  if {{$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}} {{
    puts "RESULT unread [get_full_name $port]"
  }}
}}
"""


# checks

def check_files(views, misses):
    """Every view is there, opens with its origin, and matches the manifest."""
    origins = {}
    for name, prefix in TEXT_VIEWS.items():
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            misses.append(f"{name} is missing or empty")
            continue
        lines = read_lines(path, 2)
        if not all(line.startswith(prefix) for line in lines) or "made by flow/" not in lines[1]:
            misses.append(f"{name} does not open with what made it")
            continue
        match = re.search(r"commit (\S+?)[,\s*]", lines[1] + " ")
        if not match:
            misses.append(f"{name} names no commit")
            continue
        origins.setdefault(match.group(1), []).append(name)
    for name in LINKED_VIEWS:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or not os.path.samefile(path, os.path.join(views, "rbm.spef")):
            misses.append(f"{name} is not the corner's name of rbm.spef")
    if len(origins) > 1:
        misses.append("the views come from several commits: " + "; ".join(
            f"{commit} ({', '.join(names)})" for commit, names in sorted(origins.items())))
    say(f"text views from commit {', '.join(sorted(origins)) or 'none'}")

    manifest = os.path.join(views, "MANIFEST")
    if not os.path.isfile(manifest):
        misses.append("MANIFEST is missing")
        return
    listed = {}
    with open(manifest) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
                listed[words[1].lstrip("*")] = words[0]
    digests = {}
    for name in list(TEXT_VIEWS) + list(LINKED_VIEWS) + list(BINARY_VIEWS):
        path = os.path.join(views, name)
        if name not in listed:
            misses.append(f"MANIFEST does not list {name}")
            continue
        if not os.path.isfile(path):
            misses.append(f"{name} is missing")
            continue
        inode = os.stat(path).st_ino
        if inode not in digests:
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    digest.update(block)
            digests[inode] = digest.hexdigest()
        if digests[inode] != listed[name]:
            misses.append(f"{name} differs from its MANIFEST checksum")
    say(f"MANIFEST lists {len(listed)} files")


def count_instances(path):
    """Count the instances of a netlist, and those of fill and tap cells."""
    instance = re.compile(r"^ ([A-Za-z_]\w*) \S+\s+\(")
    total = physical = 0
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                total += 1
                if match.group(1).startswith(PHYSICAL_MASTERS):
                    physical += 1
    return total, physical


def check_netlists(views, def_file, misses):
    """The three netlists hold the DEF's instances, and the LVS one its supplies."""
    components = None
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                components = int(match.group(1))
                break
    if components is None:
        misses.append(f"{def_file} has no COMPONENTS")
        return
    counts = {}
    for name in ("rbm.v", "rbm_physical.v", "rbm_lvs.v"):
        counts[name] = count_instances(os.path.join(views, name))
        say(f"{name}: {counts[name][0]} instances, {counts[name][1]} of them fill and tap cells")
    for name in ("rbm_physical.v", "rbm_lvs.v"):
        if counts[name][0] != components:
            misses.append(f"{name} holds {counts[name][0]} instances, the DEF {components}")
    plain, physical = counts["rbm.v"][0], counts["rbm_physical.v"][1]
    if counts["rbm.v"][1] or plain != components - physical:
        misses.append(f"rbm.v holds {plain} instances, the DEF {components - physical} without fill and tap cells")
    before = len(misses)
    with open(os.path.join(views, "rbm_lvs.v")) as handle:
        text = handle.read()
    for net in ("VDD", "VSS"):
        if not re.search(rf"^\s*inout {net};", text, re.M):
            misses.append(f"rbm_lvs.v has no supply port {net}")
        joined = text.count(f".{net}({net})")
        if joined != components:
            misses.append(f"rbm_lvs.v joins {net} to {joined} of {components} instances")
    if len(misses) == before:
        say("rbm_lvs.v: VDD and VSS are ports and reach every instance")


def check_gds(views, die_um, misses):
    path = os.path.join(views, "rbm.gds")
    try:
        import klayout.db as kdb
    except ImportError as error:
        misses.append(f"rbm.gds: KLayout's Python module is missing ({error})")
        return
    say("reading rbm.gds")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own RuntimeError subclasses
        misses.append(f"rbm.gds does not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if TOP not in tops:
        misses.append(f"rbm.gds has top cells {', '.join(tops) or 'none'}, not {TOP}")
        return
    box = layout.cell(TOP).dbbox()
    say(f"rbm.gds: top cell {TOP} of {box.width():.3f} x {box.height():.3f} um, {len(tops)} top cells")
    width, height = die_um
    if box.left > 0.001 or box.bottom > 0.5 or box.right < width - 0.001 or box.top < height - 0.001 \
            or box.right > width + 0.5 or box.top > height + 0.5 or box.left < -0.5 or box.bottom < -0.5:
        misses.append(f"rbm.gds spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
                      f"not the die of {width:.3f} x {height:.3f} um")


def check_lef(outcome, def_pins, def_units, die, grid, tech_lef, ports, misses):
    if session_failed(outcome, "lef", misses):
        return
    results = outcome["lef"][1]
    units = next((int(words[1]) for words in results if words[0] == "units"), None)
    master = next((words for words in results if words[0] == "master"), None)
    if units is None or master is None:
        misses.append("lef: the macro's size was not read")
        return
    scale = def_units / units
    width = int(master[2]) * scale
    height = int(master[3]) * scale
    if master[1] != "BLOCK":
        misses.append(f"rbm.lef: the macro is of class {master[1]}, not BLOCK")
    if abs(width - (die[2] - die[0])) > 1 or abs(height - (die[3] - die[1])) > 1:
        misses.append(f"rbm.lef: size {width / def_units:.3f} x {height / def_units:.3f} um differs from the die")
    say(f"rbm.lef: macro of {width / def_units:.3f} x {height / def_units:.3f} um")

    pins = {}
    supply = {}
    obstructions = {}
    for words in results:
        if words[0] == "pin":
            name, use, direction, layer = words[1:5]
            box = tuple(round(int(value) * scale) for value in words[5:9])
            if use in ("POWER", "GROUND"):
                supply.setdefault(name, []).append((layer, box))
            else:
                pins.setdefault(name, []).append((layer, box))
        elif words[0] == "obstruction":
            box = tuple(round(int(value) * scale) for value in words[2:6])
            obstructions.setdefault(words[1], []).append(box)

    # signal pins against the netlist and the routed DEF
    for name in ports:
        if name not in pins:
            misses.append(f"rbm.lef: port {name} has no pin")
    for name, shapes in pins.items():
        if name not in ports:
            misses.append(f"rbm.lef: pin {name} is no port of the netlist")
            continue
        expected = sorted(def_pins.get(name, {}).get("shapes", []))
        if sorted(shapes) != expected:
            misses.append(f"rbm.lef: pin {name} has shapes {sorted(shapes)}, the DEF {expected}")
    edges = {}
    for name, shapes in sorted(pins.items()):
        rule = next((rule for rule in pin_edges.PIN_RULES
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[0])), None)
        if rule is None:
            misses.append(f"rbm.lef: pin {name} has no row in the pin table")
            continue
        for layer, box in shapes:
            sides = [side for side, on in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                           ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if on]
            if rule[1] not in sides or layer != rule[2]:
                misses.append(f"rbm.lef: pin {name} is on {layer} at the {' and '.join(sides) or 'inside'}, "
                              f"not on {rule[2]} at the {rule[1]} edge")
            edges[(rule[1], layer)] = edges.get((rule[1], layer), 0) + 1
    for (edge, layer), count in sorted(edges.items()):
        say(f"rbm.lef: {count:4d} pins on {layer} at the {edge} edge")

    # supply pins
    for net in ("VDD", "VSS"):
        shapes = supply.get(net, [])
        layers = sorted({layer for layer, _ in shapes})
        if not shapes or layers != [SUPPLY_LAYER]:
            misses.append(f"rbm.lef: supply pin {net} is on {', '.join(layers) or 'nothing'}, not {SUPPLY_LAYER}")
        say(f"rbm.lef: {net} has {len(shapes)} shapes on {', '.join(layers) or 'nothing'}")

    # obstructions
    for layer in LEF_LAYERS_COVERED:
        if not any(box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[2] and box[3] >= die[3]
                   for box in obstructions.get(layer, [])):
            misses.append(f"rbm.lef: {layer} is not blocked over the whole die")
    wire, spacing = pin_edges.layer_rule(tech_lef, pin_edges.RESERVED_LAYER)
    clearance = (wire / 2 + spacing) * def_units
    origin, count, step = grid
    period = step * pin_edges.RESERVED_PERIOD
    reserved = [origin + k * period for k in range((count + pin_edges.RESERVED_PERIOD - 1)
                                                    // pin_edges.RESERVED_PERIOD)]
    m7 = obstructions.get(pin_edges.RESERVED_LAYER, [])
    if not m7:
        misses.append(f"rbm.lef: nothing blocks {pin_edges.RESERVED_LAYER}")
    closed = []
    for x in reserved:
        if any(box[0] < x + clearance and box[2] > x - clearance for box in m7):
            closed.append(x)
    if closed:
        misses.append(f"rbm.lef: {len(closed)} of {len(reserved)} reserved {pin_edges.RESERVED_LAYER} tracks are "
                      f"blocked, the first at x {closed[0] / def_units:.3f} um")
    short = [box for box in m7 if box[1] > die[1] or box[3] < die[3]]
    if short:
        misses.append(f"rbm.lef: {len(short)} {pin_edges.RESERVED_LAYER} obstructions stop short of the die's height")
    covered = 0
    edge = die[0]
    for box in sorted(m7):
        left = max(box[0], edge)
        if box[2] > left:
            covered += box[2] - left
            edge = box[2]
    opened = (die[2] - die[0]) - covered
    expected_open = sum(min(x + clearance, die[2]) - max(x - clearance, die[0]) for x in reserved)
    if abs(opened - expected_open) > len(reserved):
        misses.append(f"rbm.lef: {opened / def_units:.3f} um of {pin_edges.RESERVED_LAYER} is open, "
                      f"the reserved tracks need {expected_open / def_units:.3f} um")
    for name, shapes in pins.items():
        for layer, box in shapes:
            if layer == pin_edges.RESERVED_LAYER and any(box[0] < x + clearance and box[2] > x - clearance
                                                         for x in reserved):
                misses.append(f"rbm.lef: pin {name} lies on a reserved track")
    say(f"rbm.lef: {pin_edges.RESERVED_LAYER} open on {len(reserved) - len(closed)} of {len(reserved)} reserved "
        f"tracks, {opened / def_units:.3f} um of the width open; obstructions on "
        + ", ".join(f"{layer} ({len(boxes)})" for layer, boxes in sorted(obstructions.items())))


def check_models(outcome, ports, inputs, misses):
    unread = set()
    if "block_func_ss" in outcome:
        unread = {words[1] for words in outcome["block_func_ss"][1] if words[0] == "unread"}
    say(f"rbm.v: {len(unread)} inputs reach no cell")
    for corner in CORNERS:
        name = f"model_{corner}"
        if session_failed(outcome, name, misses):
            continue
        results = outcome[name][1]
        lib_ports = set()
        for words in results:
            if words[0] == "port":
                lib_ports.add(words[1])
        missing = [port for port in ports if port not in lib_ports and port.split("[")[0] not in lib_ports]
        if missing:
            misses.append(f"rbm_{corner}.lib lacks {len(missing)} ports, such as {missing[0]}")
        roles = {}
        timed = set()
        for words in results:
            if words[0] != "arc":
                continue
            role = " ".join(words[3:])
            roles[role] = roles.get(role, 0) + 1
            timed.add(words[2])
        say(f"rbm_{corner}.lib: " + ", ".join(f"{count} {role}" for role, count in sorted(roles.items())))
        for role in ("setup", "hold", "Reg Clk to Q", "min clock tree path", "max clock tree path"):
            if role not in roles:
                misses.append(f"rbm_{corner}.lib has no {role} arc")
        untimed = [port for port in inputs if port not in timed and port not in UNTIMED_INPUTS and port not in unread]
        outputs = [port for port in ports if port not in inputs]
        untimed += [port for port in outputs if port not in timed]
        if untimed:
            misses.append(f"rbm_{corner}.lib has no arc to {len(untimed)} ports, such as {untimed[0]}")


def figures(results):
    found = {}
    for words in results:
        if words[0] == "figure":
            found[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
    return found


def compare_ports(outcome, clocks, port_clock, misses):
    """Turn each slack into the port figure and hold the model to the block."""
    rows = []
    for corner in COMPARED_CORNERS:
        model_name = f"model_{corner}"
        block_name = f"block_compare_{corner}"
        failed = False
        for name in (model_name, block_name):
            if name not in outcome or session_failed(outcome, name, misses):
                failed = True
        if failed:
            continue
        model = figures(outcome[model_name][1])
        block = figures(outcome[block_name][1])
        for port in SAMPLE_INPUTS + SAMPLE_OUTPUTS:
            period, setup_margin, hold_margin = clocks[port_clock[port]]
            is_input = port in SAMPLE_INPUTS
            kinds = (("setup", "max"), ("hold", "min")) if is_input else (("clock-to-out max", "max"),
                                                                          ("clock-to-out min", "min"))
            for kind, side in kinds:
                values = []
                for source in (model, block):
                    slack = source.get((port, side))
                    if slack is None:
                        values.append(None)
                    elif side == "max":
                        values.append(period - setup_margin - slack)
                    elif is_input:
                        values.append(-slack - hold_margin)
                    else:
                        values.append(slack + hold_margin)
                if None in values:
                    misses.append(f"{corner}: {port} {kind} is missing from the "
                                  f"{'model' if values[0] is None else 'block'}")
                    continue
                difference = values[0] - values[1]
                rows.append((corner, port, kind, values[0], values[1], difference))
                # a larger figure is the pessimistic one, but for the earliest clock-to-out
                pessimism = -difference if kind == "clock-to-out min" else difference
                if pessimism > PESSIMISM_PS or -pessimism > OPTIMISM_PS:
                    misses.append(f"{corner}: {port} {kind} is {values[0]:.1f} ps in the model and "
                                  f"{values[1]:.1f} ps in the block")
    if rows:
        say(f"{'corner':<6} {'port':<16} {'figure':<17} {'model':>8} {'block':>8} {'diff':>6}")
        for corner, port, kind, model_value, block_value, difference in rows:
            say(f"{corner:<6} {port:<16} {kind:<17} {model_value:8.1f} {block_value:8.1f} {difference:6.1f}")
        worst = max(abs(row[5]) for row in rows)
        say(f"{len(rows)} port figures compared, largest difference {worst:.1f} ps; the model may be "
            f"{PESSIMISM_PS:.0f} ps more pessimistic and {OPTIMISM_PS:.0f} ps more optimistic than the block")


def check_block(outcome, logs, misses):
    for mode in MODES:
        name = f"block_{mode}_ss"
        if session_failed(outcome, name, misses):
            continue
        results = outcome[name][1]
        slacks = {words[1]: float(words[2]) for words in results if words[0] == "slack"}
        annotation = next((words for words in results if words[0] == "annotation"), None)
        if "max" not in slacks or "min" not in slacks:
            misses.append(f"{name}: no worst slack")
            continue
        say(f"netlist, SPEF and rbm_{mode}.sdc at SS: worst setup slack {slacks['max']:.1f} ps, "
            f"hold {slacks['min']:.1f} ps")
        if annotation is None:
            misses.append(f"{name}: the parasitic annotation was not reported")
        else:
            loaded, unloaded = int(annotation[1]), int(annotation[2])
            say(f"rbm.spef: {loaded} loaded and {unloaded} unloaded drivers without parasitics")
            if loaded:
                misses.append(f"rbm.spef leaves {loaded} loaded drivers without parasitics")
        if mode == "func":
            compare_model_session(results, slacks, os.path.join(logs, "timing_ss.log"), misses)


def compare_model_session(results, slacks, log, misses):
    """Hold the model session's worst setup slack at SS to OpenSTA's, side by side."""
    here = {words[1]: (float(words[2]), " ".join(words[3:])) for words in results if words[0] == "split"}
    reported = None
    there = {}
    if os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                match = re.match(r"views: ss: worst setup slack (-?[\d.]+) ps,", line)
                if match:
                    reported = float(match.group(1))
                match = re.match(r"views: ss: worst setup slack at the output ports (-?[\d.]+) ps \((.+)\), "
                                 r"at the other ends (-?[\d.]+) ps \((.+)\)$", line.rstrip("\n"))
                if match:
                    there["outputs"] = (float(match.group(1)), match.group(2))
                    there["others"] = (float(match.group(3)), match.group(4))
    if reported is None or len(there) != 2:
        misses.append(f"{log} holds no worst slack of the model session, or not split at the output ports")
        return
    if set(here) != {"outputs", "others"}:
        misses.append("block_func_ss: the worst setup slack was not split at the output ports")
        return
    say(f"the session that wrote rbm_ss.lib found {reported:.1f} ps, OpenSTA {slacks['max']:.1f} ps")
    for side in ("others", "outputs"):
        say(f"worst setup slack at the {'other ends' if side == 'others' else 'output ports'}: "
            f"{there[side][0]:.1f} ps at {there[side][1]} in the model session, "
            f"{here[side][0]:.1f} ps at {here[side][1]} here")
    if abs(there["others"][0] - here["others"][0]) > SLACK_MATCH_PS:
        misses.append(f"worst setup slack at SS away from the output ports is {here['others'][0]:.1f} ps here and "
                      f"{there['others'][0]:.1f} ps in the session that wrote the model")
    if there["outputs"][0] - here["outputs"][0] > SLACK_MATCH_PS:
        misses.append(f"worst setup slack at SS at the output ports is {here['outputs'][0]:.1f} ps here and "
                      f"{there['outputs'][0]:.1f} ps in the session that wrote the model, which the layout "
                      f"tool's timer should not read more optimistically")


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back with the open tools.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the views come from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM folder")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    misses = []
    views = args.views
    os.makedirs(args.work, exist_ok=True)
    try:
        # files, origins and checksums
        check_files(views, misses)

        say(f"reading {args.def_file}")
        def_units, die, tracks, def_pins = pin_edges.read_pins(args.def_file)
        grid = tracks.get((pin_edges.RESERVED_LAYER, "X"))
        if grid is None:
            raise CheckError(f"the DEF has no TRACKS X for {pin_edges.RESERVED_LAYER}")
        netlist = os.path.join(views, "rbm.v")
        ports = pin_edges.netlist_ports(netlist, TOP)
        with open(netlist) as handle:
            head = handle.read(200000)
        declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", head, re.M)
        inputs = set()
        for direction, width, name in declarations:
            if direction == "input":
                inputs.update(port for port in ports if port == name or port.startswith(name + "["))
        say(f"rbm.v: {len(ports)} ports, {len(inputs)} inputs")

        # the comparison constraints: the model's own, with the sample ports at 0 ps from their clock edge
        model_sdc = os.path.join(views, "rbm_model.sdc")
        statements = sdc_statements(model_sdc)
        clocks = {}
        port_clock = {}
        for statement in statements:
            match = re.match(r"create_clock -name (\S+) -period (\S+)", statement)
            if match:
                clocks[match.group(1)] = [float(match.group(2)), 0.0, 0.0]
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", statement)
            if match:
                clocks[match.group(3)][1 if match.group(1) == "setup" else 2] = float(match.group(2))
            match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]", statement)
            if match and port_of(statement):
                port_clock[port_of(statement)] = match.group(2)
        for port in SAMPLE_INPUTS + SAMPLE_OUTPUTS:
            if port_clock.get(port) not in clocks:
                raise CheckError(f"rbm_model.sdc gives {port} no clock")
        kept = [statement for statement in statements
                if not re.match(r"(set_input_delay|set_output_delay|current_design)\b", statement)]
        delays = [f"set_input_delay 0 -clock [get_clocks {{{port_clock[port]}}}] [get_ports {{{port}}}]"
                  for port in SAMPLE_INPUTS]
        delays += [f"set_output_delay 0 -clock [get_clocks {{{port_clock[port]}}}] [get_ports {{{port}}}]"
                   for port in SAMPLE_OUTPUTS]
        block_sdc = os.path.join(args.work, "compare_block.sdc")
        with open(block_sdc, "w") as handle:
            handle.write("\n".join(kept + delays) + "\n")
        # the model holds no macro, so the macros' own derates match nothing there
        model_compare_sdc = os.path.join(args.work, "compare_model.sdc")
        with open(model_compare_sdc, "w") as handle:
            handle.write("\n".join([statement for statement in kept if "get_lib_cells" not in statement]
                                   + delays) + "\n")

        # a top that holds the model as one instance
        wrapper = os.path.join(args.work, "model_top.v")
        with open(wrapper, "w") as handle:
            names = [name for _, _, name in declarations]
            handle.write(f"module {TOP}_model_top ({', '.join(names)});\n")
            for direction, width, name in declarations:
                handle.write(f"  {direction} {width or ''}{name};\n")
            handle.write(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
            handle.write("endmodule\n")

        # sessions
        port_list = " ".join(f"{{{port}}} in" for port in SAMPLE_INPUTS)
        port_list += " " + " ".join(f"{{{port}}} out" for port in SAMPLE_OUTPUTS)
        sta = [args.sta, "-no_init", "-exit"]
        jobs = []
        for mode in MODES:
            libs = corner_libs(args.lib_dir, "ss") + args.macro_lib
            script = BLOCK_SCRIPT.format(libs=tcl_list(libs), netlist=netlist, top=TOP,
                                         spef=os.path.join(views, "rbm_ss.spef"),
                                         sdc=os.path.join(views, f"rbm_{mode}.sdc"))
            jobs.append((f"block_{mode}_ss", sta, script + ANNOTATION_SCRIPT.format() + SPLIT_SCRIPT.format()))
        for corner in COMPARED_CORNERS:
            libs = corner_libs(args.lib_dir, corner) + args.macro_lib
            script = BLOCK_SCRIPT.format(libs=tcl_list(libs), netlist=netlist, top=TOP,
                                         spef=os.path.join(views, f"rbm_{corner}.spef"), sdc=block_sdc)
            jobs.append((f"block_compare_{corner}", sta, script + FIGURE_SCRIPT.format(ports=port_list)))
        for corner in CORNERS:
            script = MODEL_SCRIPT.format(lib=os.path.join(views, f"rbm_{corner}.lib"), top=TOP)
            if corner in COMPARED_CORNERS:
                script += COMPARE_SCRIPT.format(wrapper=wrapper, wrapper_top=f"{TOP}_model_top",
                                                sdc=model_compare_sdc)
                script += FIGURE_SCRIPT.format(ports=port_list)
            jobs.append((f"model_{corner}", sta, script))
        jobs.append(("lef", [args.openroad, "-exit", "-no_init", "-threads", "1"],
                     LEF_SCRIPT.format(tech=args.tech_lef, lef=os.path.join(views, "rbm.lef"), top=TOP)))
        # the long sessions first
        outcome = run_sessions(jobs, args.work, args.jobs)

        check_lef(outcome, def_pins, def_units, die, grid, args.tech_lef, ports, misses)
        check_models(outcome, ports, inputs, misses)
        compare_ports(outcome, clocks, port_clock, misses)
        check_block(outcome, os.path.join(views, "logs"), misses)
        check_netlists(views, args.def_file, misses)
        check_gds(views, ((die[2] - die[0]) / def_units, (die[3] - die[1]) / def_units), misses)
    except (CheckError, pin_edges.CheckError, OSError) as error:
        print(f"check_views: error, {error}")
        print(f"{NAME} FAIL error")
        return 1

    for miss in misses[:args.list]:
        say(f"miss: {miss}")
    if len(misses) > args.list:
        say(f"miss: {len(misses) - args.list} more")
    print(f"{NAME} {'FAIL' if misses else 'PASS'} misses={len(misses)}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_views: crashed, {type(error).__name__}: {error}")
        print(f"{NAME} FAIL crash")
        sys.exit(1)
