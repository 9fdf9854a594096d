#!/usr/bin/env python3
# Four-state reset check of every bench run

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_WRAPPER = os.path.join(ROOT, "tools", "fourstate_bench.sh")

# Payload datapath. Registers whose name matches one of these patterns hold
# segment bytes, which may be unknown wherever the stream leaves them
# undefined (bytes past len, bytes outside dma_tkeep, SRAM words never
# written), so R1 and R2 skip them. Descriptor, context, link, keep and
# sideband registers beside them are checked.
PAYLOAD = [
    (r"u_front\.u_ingress\.(main|skid)_data", "ingress beat bytes as taken from seg_tdata"),
    (r"u_front\.u_intake\.(s1|s2|s3)_data", "intake pipeline bytes on their way to the banks"),
    (r"u_front\.u_intake\.(residue|spine_data)", "intake rotation residue and the write spine bytes"),
    (r"g_bank\[\d+\]\.u_bank\.(write_data|prd_rdata)", "each bank's write and read registers of the payload SRAMs"),
    (r"u_drain\.(cap|sel|residue|skid)_data", "drain pipeline bytes from the read chain to the output"),
    (r"u_drain\.dma_tdata", "the dma_tdata output register"),
]

# Control registers whose data fields are read only while a valid bit of
# their own unit is set. They are judged as data registers (R2), since the
# valid bit that qualifies them reaches control registers that R1 judges.
QUALIFIED = [
    (r"u_drain\.link_flight\[\d+\]", "page, job and index of a link read in flight are read only with its valid bit"),
    (r"u_drain\.island_beat", "beat count of an island job, cleared when each job loads and read only in island jobs"),
]

# Registers that the reset trees start from: the output of every reset
# synchronizer. Plain flop copies of these nets are followed mechanically.
RESET_SYNC_OUTPUT = r"(^|\.)u_\w*reset\w*\.rst_out$"

# Clock edges after the reset pin is seen high before a domain is checked.
# Core: two synchronizer flops, one registered copy per unit, and the edge
# whose sample shows the last reset value. APB: the synchronizer's two flops
# drive the APB registers directly, then the sampling edge.
CORE_EDGES = 4
APB_EDGES = 3

# Rounds of holding the resets before every reset value must have settled
RESET_DEPTH = 12

RUN_TIMEOUT = 1800
MAX_JOBS = 6


def say(message):
    print(f"fourstate: {message}", flush=True)


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# inputs

def load_design(design_dir):
    path = os.path.join(design_dir, "design.json")
    if not os.path.isfile(path):
        raise CheckError(f"no design.json in {design_dir}")
    with open(path) as handle:
        design = json.load(handle)

    # A design copy may name its files from the repository root (as in
    # build/eco1/design/rtl/...). Such a name is taken only when it leads
    # into the design folder, so that no file of another copy slips in.
    inside = os.path.realpath(design_dir) + os.sep

    def resolve(name):
        local = os.path.join(design_dir, name)
        if os.path.isfile(local):
            return local
        rooted = os.path.join(ROOT, name)
        if os.path.isfile(rooted) and os.path.realpath(rooted).startswith(inside):
            return os.path.realpath(rooted)
        raise CheckError(f"missing file {local}")

    sources = [resolve(name) for name in design["files"]]
    macros = [resolve(os.path.join("macros", f"{name}.sv")) for name in design["macros"]]
    cells = resolve(os.path.join("tb", "cell_models.sv"))
    bench = [resolve(name) for name in design["bench"]["files"]]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), None)
        if name is None:
            raise CheckError(f"bench plusargs without +test: {plusargs}")
        runs.append((name, words))
    return design, sources, macros, cells, bench, runs


def check_macro_models(macros):
    """The macro models must leave their word arrays uninitialized."""
    for path in macros:
        with open(path) as handle:
            text = handle.read()
        if re.search(r"\binitial\b|\$readmem|=\s*'\{", text):
            raise CheckError(f"{path} initializes its storage")
        arrays = re.findall(r"logic\s*\[[^\]]+\]\s*(\w+)\s*\[\d+\]\s*;", text)
        if not arrays:
            raise CheckError(f"{path} has no word array that the check recognizes")
    say(f"{len(macros)} macro models keep their word arrays uninitialized")


# ---------------------------------------------------------------------------
# registers from the RTL

def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:] if os.path.exists(log) else result.stdout.splitlines()[-15:]
        raise CheckError("yosys failed:\n  " + "\n  ".join(tail))


def register_name(cell_name):
    """SystemVerilog path of the variable, field or word that a flop cell holds."""
    if cell_name.startswith("$driver$"):
        return re.sub(r"\$\d+$", "", cell_name[len("$driver$"):])
    match = re.match(r"\$memory\\(.+\[\d+\])\$\d+$", cell_name)
    if match:
        return match.group(1)
    return None


def extract_registers(design, sources, macros, cells, work):
    """List every flop of rbm with its clock domain and whether it has a reset value."""
    os.makedirs(work, exist_ok=True)
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in design["macros"])
    plain_json = os.path.join(work, "plain.json")
    tied_json = os.path.join(work, "tied.json")

    # flatten, with each array word as its own flop
    script = os.path.join(work, "registers.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {' '.join(sources + [cells] + macros)} --top {design['top']} "
                     f"--ignore-assertions {blackboxes}\n")
        handle.write(f"hierarchy -top {design['top']}\nproc\nflatten\nmemory_map\nopt_clean\n")
        handle.write(f"write_json {plain_json}\n")
    say("yosys: flops of the flattened RTL")
    yosys(script, os.path.join(work, "registers.log"))
    with open(plain_json) as handle:
        module = json.load(handle)["modules"][design["top"]]

    netnames = module["netnames"]
    names_of_bit = {}
    for name, wire in netnames.items():
        for bit in wire["bits"]:
            if isinstance(bit, int):
                names_of_bit.setdefault(bit, []).append(name)
    flops = {name: cell for name, cell in module["cells"].items() if cell["type"] == "$dff"}
    other = sorted({cell["type"] for cell in module["cells"].values()
                    if re.match(r"\$(a?l?dff|sdff|dffe|adff|dffsr|aldff)", cell["type"])} - {"$dff"})
    if other:
        raise CheckError(f"flop types the check does not handle: {', '.join(other)}")

    # reset trees: the synchronizer outputs
    reset_bits = set()
    for name, wire in netnames.items():
        if re.search(RESET_SYNC_OUTPUT, name):
            reset_bits.update(bit for bit in wire["bits"] if isinstance(bit, int))
    if not reset_bits:
        raise CheckError("no reset synchronizer output found")
    tree = sorted({min(names_of_bit[bit], key=len) for bit in reset_bits if bit in names_of_bit})
    say(f"reset synchronizer outputs: {', '.join(tree)}")

    # Hold the synchronizer outputs high and fold constants. A flop whose
    # next value is then constant holds that value while the reset lasts, so
    # its output is held too, and the folding repeats. This follows the
    # registered copies and clears of the reset without naming them.
    constant_q = {}
    with open(plain_json) as handle:
        netlist = json.load(handle)
    held = {bit: "1" for bit in reset_bits}
    for depth in range(1, RESET_DEPTH + 1):
        top = netlist["modules"][design["top"]]
        for cell in top["cells"].values():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    cell["connections"][port] = [held.get(bit, bit) for bit in bits]
        tied_in = os.path.join(work, "tied_in.json")
        with open(tied_in, "w") as handle:
            json.dump(netlist, handle)
        script = os.path.join(work, "tied.ys")
        with open(script, "w") as handle:
            handle.write(f"read_json {tied_in}\n")
            for _ in range(4):
                handle.write("opt_expr -full\n")
            handle.write(f"write_json {tied_json}\n")
        yosys(script, os.path.join(work, "tied.log"))
        with open(tied_json) as handle:
            netlist = json.load(handle)
        held = {}
        cells_now = netlist["modules"][design["top"]]["cells"]
        lost = [name for name in flops if name not in cells_now]
        if lost:
            raise CheckError(f"{len(lost)} flops vanished while folding, such as {lost[0]}")
        for cell_name, cell in cells_now.items():
            if cell["type"] != "$dff" or cell_name in constant_q:
                continue
            d_bits = cell["connections"]["D"]
            if all(bit in ("0", "1") for bit in d_bits):
                constant_q[cell_name] = depth
                held.update(zip(cell["connections"]["Q"], d_bits))
        say(f"resets held, round {depth}: {len(constant_q)} flops with a fixed value")
        if not held:
            break
    else:
        raise CheckError(f"the reset values still spread after {RESET_DEPTH} rounds")
    # A flop behind a clock gate takes its value only if the gate is open
    # while the reset is held.
    final_cells = netlist["modules"][design["top"]]["cells"]
    for cell_name in list(constant_q):
        latch = gate_latch(module, flops[cell_name]["connections"]["CLK"][0], names_of_bit)
        if latch is False:
            continue
        if latch is None or final_cells.get(latch, {}).get("connections", {}).get("D") != ["1"]:
            del constant_q[cell_name]
    partly = {}
    for cell_name, cell in netlist["modules"][design["top"]]["cells"].items():
        if cell["type"] == "$dff" and cell_name not in constant_q:
            if any(bit in ("0", "1") for bit in cell["connections"]["D"]):
                partly[cell_name] = True
    del netlist

    clock_names = {}
    registers = []
    for cell_name, cell in sorted(flops.items()):
        name = register_name(cell_name)
        if name is None:
            raise CheckError(f"flop {cell_name} has no register name")
        q_bits = cell["connections"]["Q"]
        kind = "reset" if cell_name in constant_q else ("partial" if cell_name in partly else "none")
        clock = cell["connections"]["CLK"][0]
        if clock not in clock_names:
            clock_names[clock] = trace_clock(module, clock, names_of_bit)
        aliases = []
        for position, bit in enumerate(q_bits):
            names = [(name, position)]
            for alias in names_of_bit.get(bit, []):
                wire = netnames[alias]
                index = wire["bits"].index(bit)
                if wire.get("upto"):
                    index = len(wire["bits"]) - 1 - index
                names.append((alias, wire.get("offset", 0) + index))
            aliases.append(names)
        registers.append({"name": name, "width": len(q_bits), "kind": kind, "domain": clock_names[clock],
                          "aliases": aliases})
    return registers


def gate_latch(module, bit, names_of_bit):
    """The enable latch of the clock gate that drives a clock net, False for a
    clock port and None when no latch is found."""
    if {"clk", "pclk"} & set(names_of_bit.get(bit, [])):
        return False
    cells = module["cells"]
    gate = next((cell for cell in cells.values() if cell["type"] in ("$and", "$logic_and")
                 and cell["connections"]["Y"] == [bit]), None)
    if gate is None:
        return None
    inputs = gate["connections"]["A"] + gate["connections"]["B"]
    return next((name for name, cell in cells.items() if cell["type"] == "$dlatch"
                 and cell["connections"]["Q"][0] in inputs), None)


def trace_clock(module, bit, names_of_bit, depth=0):
    """Domain of a clock net: the clock port that reaches it through gates."""
    names = names_of_bit.get(bit, [])
    for port in ("pclk", "clk"):
        if port in names:
            return "apb" if port == "pclk" else "core"
    if depth > 20:
        raise CheckError(f"clock net {names[:1]} reaches no clock port")
    for cell in module["cells"].values():
        if cell["type"] in ("$and", "$logic_and", "$or", "$not", "$buf", "$mux"):
            outputs = cell["connections"]["Y"]
            if bit in outputs:
                for port in ("A", "B"):
                    for source in cell["connections"].get(port, []):
                        if isinstance(source, int):
                            try:
                                return trace_clock(module, source, names_of_bit, depth + 1)
                            except CheckError:
                                pass
    raise CheckError(f"clock net {names[:1]} reaches no clock port")


def classify(registers):
    for register in registers:
        reason = next((reason for pattern, reason in PAYLOAD if re.fullmatch(pattern, register["name"])), None)
        if reason is not None:
            register["class"] = "payload"
        elif register["kind"] == "reset" and not any(re.fullmatch(pattern, register["name"]) for pattern, _ in QUALIFIED):
            register["class"] = "R1"
        else:
            register["class"] = "R2"
    return registers


def write_registers(registers, path):
    with open(path, "w") as handle:
        handle.write("class\tdomain\twidth\treset\tname\n")
        for register in registers:
            handle.write(f"{register['class']}\t{register['domain']}\t{register['width']}\t{register['kind']}\t{register['name']}\n")


def read_registers(path):
    registers = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["class", "domain", "width", "reset", "name"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("R1", "R2", "payload") or fields[1] not in ("core", "apb"):
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            registers.append({"class": fields[0], "domain": fields[1], "width": int(fields[2]),
                              "kind": fields[3], "name": fields[4]})
    return registers



# ---------------------------------------------------------------------------
# gate-level netlist

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def prepare_netlist(netlist, design, sources, macros, cells, bench, out):
    """Map the netlist's flops onto the RTL registers, and list the files of its runs."""
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    models = [os.path.join(kit, name) for name in KIT_MODELS]
    for path in models:
        if not os.path.isfile(path):
            raise CheckError(f"no kit cell model {path}")

    # The kit ships its Verilog models for the R threshold only. The L and
    # SL cells have the same logic, so a copy of the netlist names them R.
    work = os.path.join(out, "netlist")
    os.makedirs(work, exist_ok=True)
    with open(netlist) as handle:
        text = handle.read()
    gates = os.path.join(work, "rbm_gates.v")
    with open(gates, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
    defined = set()
    for path in models + macros:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = {cell for cell, _ in INSTANCE.findall(text) if cell not in ("module", "input", "output", "wire", "assign")}
    missing = sorted(cell for cell in used
                     if re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell) not in defined and cell != design["top"])
    if missing:
        raise CheckError(f"no model for {len(missing)} netlist cells: {', '.join(missing[:10])}")

    # RTL registers, bit by bit, under every name that their bits carry
    registers = classify(extract_registers(design, sources, macros, cells, os.path.join(out, "yosys")))
    owner = {}
    for number, register in enumerate(registers):
        for names in register.pop("aliases"):
            for name, index in names:
                owner.setdefault((name, index), number)

    # Synthesis names each flop after its register bit: NAME[BIT]$_TYPE_.
    flops = [(cell, name) for cell, name in INSTANCE.findall(text) if FLOP_CELL.match(cell)]
    if not flops:
        raise CheckError("the netlist has no flop that the check recognizes")
    members = {}
    unmatched = []
    for cell, instance in flops:
        bare = instance.lstrip("\\")
        base = re.sub(r"\$_\w+$", "", bare)
        match = re.fullmatch(r"(.+)\[(\d+)\]", base)
        keys = [(match.group(1), int(match.group(2)))] if match else []
        keys.append((base, 0))

        # A word of a two-dimensional array is one RTL register, so its
        # inner index only needs to lead to that register.
        outer = base
        while re.fullmatch(r".+\[\d+\]\[\d+\]", outer):
            outer = re.sub(r"\[\d+\]$", "", outer)
            keys.append((outer, 0))
        number = next((owner[key] for key in keys if key in owner), None)
        if number is None:
            unmatched.append(bare)
            continue
        members.setdefault(number, []).append(instance)
    say(f"netlist: {len(flops)} flops, {len(flops) - len(unmatched)} mapped onto {len(members)} RTL registers")
    with open(os.path.join(work, "unmatched.txt"), "w") as handle:
        handle.write("\n".join(unmatched) + "\n")
    if unmatched:
        raise CheckError(f"{len(unmatched)} netlist flops match no RTL register bit, such as "
                         f"{', '.join(unmatched[:5])} (list in {work}/unmatched.txt)")
    mapped = []
    for number, register in enumerate(registers):
        if number not in members:
            continue
        register = dict(register, width=len(members[number]), instances=sorted(members[number]))
        mapped.append(register)
    # The kit models set a 10 ps precision that would carry over into files
    # read after them, so the bench comes first and keeps its own clock period.
    files = bench + macros + models + [gates]
    return mapped, files, ["--gates"]

# ---------------------------------------------------------------------------
# monitor

MONITOR_HEAD = """\
// Four-state reset monitor, generated by scripts/fourstate.py
module rbm_fourstate_monitor;

  localparam int CORE_EDGES = {core_edges};
  localparam int APB_EDGES  = {apb_edges};
  localparam int ITEMS      = {items};

  int    hits [ITEMS];
  string item_name [ITEMS];
  string item_kind [ITEMS];
  bit    known_before [ITEMS];
  int    class_hits [string];

  // open each domain a few edges after its reset pin is seen high again
  int    core_high;
  int    apb_high;
  bit    core_open;
  bit    apb_open;
  bit    core_armed;
  bit    apb_armed;

  initial begin
    $timeformat(-12, 0, " ps", 0);
    core_high  = -1;
    apb_high   = -1;
    core_open  = 1'b0;
    apb_open   = 1'b0;
    core_armed = 1'b0;
    apb_armed  = 1'b0;
    for (int i = 0; i < ITEMS; i++) begin
      hits[i]         = 0;
      known_before[i] = 1'b0;
    end
  end

  // report the first hit of each item, count the rest
  function automatic void hit(int id, string kind, string name);
    if (!class_hits.exists(kind))
      class_hits[kind] = 0;
    class_hits[kind]++;
    if (hits[id] == 0) begin
      item_name[id]   = name;
      item_kind[id]   = kind;
      $display("FOURSTATE %s cycle %0d time %0t %s", kind, rbm_tb.cycle, $realtime, name);
    end
    hits[id]++;
  endfunction

  // track a register without a reset value: unknown after known is a hit
  function automatic void track(int id, bit unknown, bit open, string name);
    if (open && known_before[id] && unknown)
      hit(id, "R2", name);
    known_before[id] = !unknown;
  endfunction
"""

MONITOR_OUTPUTS = """
  // Ports, after the resets have acted. The interface's Ports and Resets
  // sections define the handshake outputs from the reset on (seg_tready,
  // sts_valid, dma_tvalid, apb_pready), apb_pslverr comes from a reset flop,
  // and the Status stream, Host DMA stream and APB registers sections give
  // sts_data, dma_tuser, dma_tkeep, dma_tlast and the kept dma_tdata bytes a
  // meaning only with their valid. Bytes outside dma_tkeep are left undefined
  // (Host DMA stream), and so is apb_prdata outside a read's access phase
  // with apb_pready. scan_out is not functional.
  always @(posedge {dut}.clk) begin
    if (core_armed) begin
      if ($isunknown({dut}.seg_tready))
        hit({base}, "output", "seg_tready");
      if ($isunknown({dut}.sts_valid))
        hit({base} + 1, "output", "sts_valid");
      if ($isunknown({dut}.dma_tvalid))
        hit({base} + 2, "output", "dma_tvalid");
      if ({dut}.sts_valid === 1'b1 && $isunknown({dut}.sts_data))
        hit({base} + 3, "output", "sts_data");
      if ({dut}.dma_tvalid === 1'b1) begin
        if ($isunknown({dut}.dma_tkeep))
          hit({base} + 4, "output", "dma_tkeep");
        if ($isunknown({dut}.dma_tlast))
          hit({base} + 5, "output", "dma_tlast");
        if ($isunknown({dut}.dma_tuser))
          hit({base} + 6, "output", "dma_tuser");
        for (int b = 0; b < $bits({dut}.dma_tkeep); b++)
          if ({dut}.dma_tkeep[b] !== 1'b0 && $isunknown({dut}.dma_tdata[8 * b +: 8])) begin
            hit({base} + 7, "output", $sformatf("dma_tdata byte %0d", b));
            break;
          end
      end
    end
  end

  always @(posedge {dut}.pclk) begin
    if (apb_armed) begin
      if ($isunknown({dut}.apb_pready))
        hit({base} + 8, "output", "apb_pready");
      if ($isunknown({dut}.apb_pslverr))
        hit({base} + 9, "output", "apb_pslverr");
      if ({dut}.apb_psel === 1'b1 && {dut}.apb_penable === 1'b1 && {dut}.apb_pwrite === 1'b0 &&
          {dut}.apb_pready === 1'b1 && $isunknown({dut}.apb_prdata))
        hit({base} + 10, "output", "apb_prdata");
    end
  end
"""

MONITOR_TAIL = """
  final begin
    int items_hit;
    items_hit = 0;
    for (int i = 0; i < ITEMS; i++)
      if (hits[i] > 0) begin
        items_hit++;
        $display("FOURSTATE TOTAL %0d %s %s", hits[i], item_kind[i], item_name[i]);
      end
    $display("FOURSTATE COUNTS items %0d R1 %0d R2 %0d output %0d", items_hit,
             class_hits.exists("R1") ? class_hits["R1"] : 0,
             class_hits.exists("R2") ? class_hits["R2"] : 0,
             class_hits.exists("output") ? class_hits["output"] : 0);
    $display("FOURSTATE MONITOR END");
  end

endmodule

bind rbm_tb rbm_fourstate_monitor u_fourstate_monitor ();
"""

# The window is updated in the same block as the checks that it gates, so
# that the first checked edge does not depend on the order of the blocks.
WINDOW_UPDATE = """\
    if ({dut}.{pin} !== 1'b1)
      {domain}_high = 0;
    else if ({domain}_high >= 0 && {domain}_high < {edges})
      {domain}_high++;
    if ({domain}_open != ({domain}_high >= {edges}))
      $display("FOURSTATE WINDOW {domain} %s cycle %0d time %0t", {domain}_open ? "closed" : "open", rbm_tb.cycle, $realtime);
    {domain}_open = {domain}_high >= {edges};
    if ({domain}_open)
      {domain}_armed = 1'b1;
"""

OUTPUT_ITEMS = 11


def write_monitor(registers, path, dut="rbm_tb.dut"):
    checked = [register for register in registers if register["class"] in ("R1", "R2")]
    items = len(checked) + OUTPUT_ITEMS
    lines = [MONITOR_HEAD.format(core_edges=CORE_EDGES, apb_edges=APB_EDGES, items=items, dut=dut)]
    for domain, clock, pin, edges in (("core", "clk", "rst_n", "CORE_EDGES"), ("apb", "pclk", "presetn", "APB_EDGES")):
        group = [(number, register) for number, register in enumerate(checked) if register["domain"] == domain]
        lines.append(f"\n  // {domain} domain window, then its registers")
        lines.append(f"  always @(posedge {dut}.{clock}) begin")
        lines.append(WINDOW_UPDATE.format(dut=dut, domain=domain, pin=pin, edges=edges))
        for number, register in group:
            if "instances" in register:
                reference = "{" + ", ".join(f"{dut}.{instance} .QN" for instance in register["instances"]) + "}"
            else:
                reference = f"{dut}.{register['name']}"
            if register["class"] == "R1":
                lines.append(f"    if ({domain}_open && $isunknown({reference})) hit({number}, \"R1\", \"{register['name']}\");")
            else:
                lines.append(f"    track({number}, $isunknown({reference}), {domain}_open, \"{register['name']}\");")
        lines.append("  end")
    lines.append(MONITOR_OUTPUTS.replace("{dut}", dut).replace("{base}", str(len(checked))))
    lines.append(MONITOR_TAIL)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(checked)


# ---------------------------------------------------------------------------
# runs

def simulate(name, plusargs, files, out, extra):
    log = os.path.join(out, f"{name}.log")
    command = ["bash", BENCH_WRAPPER, files, log] + extra + ["--"] + plusargs
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    with open(os.path.join(out, f"{name}.status"), "w") as handle:
        handle.write(f"{status}\n")
    return name, status, log, time.time() - started


def rejudge(name, out):
    """Status and log of an earlier run in the same build folder."""
    log = os.path.join(out, f"{name}.log")
    path = os.path.join(out, f"{name}.status")
    if not os.path.isfile(path):
        raise CheckError(f"no earlier run {name} in {out}")
    text = open(path).read().strip()
    return name, int(text) if text.lstrip("-").isdigit() else text, log, 0.0


ASSERTION = re.compile(r"^ERROR: (\S+?): \[ProcAssertFail\]")
ASSERT_WHERE = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)")
MONITOR_HIT = re.compile(r"^FOURSTATE (R1|R2|output) cycle (\d+) time (\d+) ps (.+)$")
COUNTS = re.compile(r"^FOURSTATE COUNTS items (\d+) R1 (\d+) R2 (\d+) output (\d+)$")
TOTAL = re.compile(r"^FOURSTATE TOTAL (\d+) (R1|R2|output) (.+)$")
WINDOW = re.compile(r"^FOURSTATE WINDOW (core|apb) (open|closed) cycle (\d+) time (\d+) ps$")


def picoseconds(text):
    """Simulation time as printed by %t with the 1ps precision of the bench."""
    return float(re.sub(r"[^\d.]", "", text) or 0)


def judge(name, status, log):
    """Read one run's log: the simulator's status, the bench verdict and the monitor."""
    result = {"run": name, "status": status, "verdict": None, "first": None, "assertions": 0,
              "bench_errors": 0, "counts": None, "ended": False, "hits": [], "assert_first": [], "other": [],
              "early_assertions": 0, "assert_seen": set(), "opened": {}, "totals": {}}
    if not os.path.isfile(log):
        result["other"].append("no log")
        return result
    lines = open(log, errors="replace").read().splitlines()
    pending = None
    for line in lines:
        match = ASSERTION.match(line)
        if match:
            pending = match.group(1)
            continue
        if pending is not None:
            # The log is in time order, so an assertion before the first
            # window line fired before the resets had acted.
            where = ASSERT_WHERE.match(line)
            if where:
                early = not result["opened"]
                key = (pending, where.group(2), early)
                if early:
                    result["early_assertions"] += 1
                else:
                    result["assertions"] += 1
                if key not in result["assert_seen"] and len(result["assert_seen"]) < 200:
                    result["assert_seen"].add(key)
                    result["assert_first"].append((pending, int(where.group(1)), where.group(2), early))
            else:
                result["other"].append(f"assertion {pending} without its time")
            pending = None
        if line.startswith("ERROR cycle") or line.startswith("ERROR further errors"):
            result["bench_errors"] += 1
            if result["bench_errors"] == 1:
                result["first_bench_error"] = line
        elif line.startswith("ERROR") and "ProcAssertFail" not in line:
            result["other"].append(line)
        if line in ("BENCH PASS", "BENCH FAIL"):
            result["verdict"] = line
        match = MONITOR_HIT.match(line)
        if match:
            result["hits"].append((match.group(1), int(match.group(2)), match.group(3), match.group(4)))
        match = COUNTS.match(line)
        if match:
            result["counts"] = tuple(int(value) for value in match.groups())
        match = WINDOW.match(line)
        if match and match.group(2) == "open" and match.group(1) not in result["opened"]:
            result["opened"][match.group(1)] = (int(match.group(3)), picoseconds(match.group(4)))
        if line == "FOURSTATE MONITOR END":
            result["ended"] = True
        match = TOTAL.match(line)
        if match:
            result["totals"][(match.group(2), match.group(3))] = int(match.group(1))
        elif line.startswith("FOURSTATE ") and not (MONITOR_HIT.match(line) or COUNTS.match(line)
                                                    or WINDOW.match(line) or line == "FOURSTATE MONITOR END"):
            result["other"].append(f"unparsed monitor line: {line}")
    return result


def summarize(result):
    """PASS only with BENCH PASS, a finished monitor, no hit and no assertion
    failure once the first reset has acted."""
    reasons = []
    if "core" not in result["opened"] or "apb" not in result["opened"]:
        reasons.append("a reset window never opened")
    early = result["early_assertions"]
    explained = result["status"] == 1 and result["assertions"] == 0 and early and not result["other"]
    if result["status"] != 0 and not explained:
        reasons.append(f"simulator status {result['status']}")
    if result["verdict"] != "BENCH PASS":
        reasons.append(result["verdict"] or "no bench verdict")
    if result["assertions"]:
        reasons.append(f"{result['assertions']} assertion failures")
    if not result["ended"] or result["counts"] is None:
        reasons.append("monitor did not report")
    elif result["counts"][1] or result["counts"][3]:
        reasons.append("monitor hits")
    if result["other"]:
        reasons.append(result["other"][0])
    firsts = []
    for kind, cycle, when, name in result["hits"]:
        if kind != "R2":
            firsts.append((picoseconds(when), kind, cycle, name))
    for where, when, scope, before in result["assert_first"]:
        if not before:
            firsts.append((when, "assertion", None, f"{where} {scope}"))
    firsts.sort(key=lambda item: item[0])
    result["pass"] = not reasons
    result["reasons"] = reasons
    result["firsts"] = firsts
    return result


def report(results, out, title):
    table = os.path.join(out, "summary.txt")
    rows = []
    for result in results:
        counts = result["counts"] or ("-",) * 4
        first = result["firsts"][0] if result["firsts"] else None
        first_text = "-" if first is None else (
            f"{first[1]} {first[3]} at cycle {first[2]}" if first[2] is not None else
            f"{first[1]} {first[3]} at {first[0]:.0f} ps")
        if first is None and not result["pass"]:
            first_text = "; ".join(result["reasons"])
        rows.append((result["run"], "PASS" if result["pass"] else "FAIL", first_text,
                     str(counts[1]), str(counts[2]), str(counts[3]), str(result["assertions"]),
                     str(result["bench_errors"]), result["verdict"] or "none"))
    header = ("run", "result", "first failing item", "R1", "R2 (not judged)", "output", "assertions", "bench errors", "bench")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    text = [title, ""]
    for row in [header] + rows:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append("")
    for result in results:
        text.append(f"{result['run']}: {'PASS' if result['pass'] else 'FAIL'}"
                    + ("" if result["pass"] else f" ({'; '.join(result['reasons'])})"))
        seen = {}
        for kind, cycle, when, name in result["hits"]:
            seen.setdefault(kind, []).append(f"{name} (cycle {cycle}, {when} ps)")
        for kind in ("R1", "R2", "output"):
            if kind in seen:
                shown = seen[kind][:12]
                more = len(seen[kind]) - len(shown)
                label = "R2 (data registers, not judged)" if kind == "R2" else kind
                text.append(f"  {label} first hits, {len(seen[kind])} items: " + ", ".join(shown)
                            + (f", and {more} more" if more else ""))
        if result["opened"]:
            text.append("  resets acted: " + ", ".join(
                f"{domain} window open at cycle {cycle} ({when:.0f} ps)" for domain, (cycle, when) in sorted(result["opened"].items())))
        counted = [item for item in result["assert_first"] if not item[3]]
        if counted:
            text.append("  assertions, first of each: " + ", ".join(
                f"{where} {scope} at {when} ps" for where, when, scope, _ in counted[:10]))
        if result["early_assertions"]:
            early = [f"{item[0]} at {item[1]} ps" for item in result["assert_first"] if item[3]]
            text.append(f"  {result['early_assertions']} assertion failures before the resets acted, not counted: "
                        + ", ".join(early[:6]))
        if result.get("first_bench_error"):
            text.append(f"  first bench error: {result['first_bench_error']}")
    with open(table, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))

    # Every first hit of every run, in time order, with its count. This is
    # the record from which causes are traced.
    record = os.path.join(out, "record.txt")
    with open(record, "w") as handle:
        handle.write("\n".join(text) + "\n")
        for result in results:
            handle.write(f"\n{result['run']}: first hit of each item, in time order\n")
            handle.write(f"{'time ps':>12}  {'cycle':>7}  {'class':<9}  {'hits':>9}  item\n")
            items = [(picoseconds(when), cycle, kind, result["totals"].get((kind, name), 0), name)
                     for kind, cycle, when, name in result["hits"]]
            items += [(when, "-", "assertion" if not before else "pre-reset", "-", f"{where} {scope}")
                      for where, when, scope, before in result["assert_first"]]
            for when, cycle, kind, count, name in sorted(items, key=lambda item: item[0]):
                handle.write(f"{when:>12.0f}  {cycle!s:>7}  {kind:<9}  {count!s:>9}  {name}\n")
    return table


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="four-state reset check of every bench run")
    parser.add_argument("--design-dir", default=ROOT)
    parser.add_argument("--runs", default="", help="comma-separated run names (default: all)")
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
    parser.add_argument("--registers", help="register list to use instead of extracting one")
    parser.add_argument("--two-state-random", type=int, metavar="SEED",
                        help="start rbm from random known values instead of unknown")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--judge-only", action="store_true", help="read the logs of the last runs again")
    parser.add_argument("--out", default=os.environ.get("FOURSTATE_OUT", os.path.join(ROOT, "build", "fourstate")))
    args = parser.parse_args()

    try:
        status = check(args)
    except CheckError as error:
        say(f"error: {error}")
        status = False
    print("FOURSTATE PASS" if status else "FOURSTATE FAIL", flush=True)
    return 0 if status else 1


def check(args):
    design_dir = os.path.abspath(args.design_dir)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    jobs = max(1, min(args.jobs, MAX_JOBS))
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on PATH")
    design, sources, macros, cells, bench, runs = load_design(design_dir)
    check_macro_models(macros)

    # pick the runs
    if args.runs:
        wanted = [name.strip() for name in args.runs.split(",") if name.strip()]
        known = [name for name, _ in runs]
        unknown = [name for name in wanted if name not in known]
        if unknown or not wanted:
            raise CheckError(f"unknown run {', '.join(unknown) or '(none named)'}; the bench has {', '.join(known)}")
        runs = [run for run in runs if run[0] in wanted]

    # registers and monitor
    if args.netlist:
        registers, files, extra = prepare_netlist(os.path.abspath(args.netlist), design, sources, macros, cells,
                                                  bench, out)
    else:
        if args.registers:
            registers = read_registers(args.registers)
            say(f"{len(registers)} registers from {args.registers}")
        else:
            registers = classify(extract_registers(design, sources, macros, cells, os.path.join(out, "yosys")))
            for register in registers:
                register.pop("aliases")
        files = sources + macros + [cells] + bench
        extra = []
    write_registers(registers, os.path.join(out, "registers.tsv"))
    tally = {kind: sum(1 for register in registers if register["class"] == kind) for kind in ("R1", "R2", "payload")}
    bits = {kind: sum(register["width"] for register in registers if register["class"] == kind) for kind in tally}
    say("registers: " + ", ".join(f"{tally[kind]} {kind} ({bits[kind]} bits)" for kind in tally))
    if not tally["R1"] or not tally["R2"]:
        raise CheckError("the register list has no R1 or no R2 register")
    monitor = os.path.join(out, "rbm_fourstate_monitor.sv")
    write_monitor(registers, monitor)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(([monitor] + files) if args.netlist else (files + [monitor])) + "\n")
    if args.two_state_random is not None:
        extra = extra + ["--two-state-random", str(args.two_state_random)]

    # simulate, one process per run
    mode = "netlist " + os.path.basename(args.netlist) if args.netlist else "RTL from " + design_dir
    say(f"{len(runs)} runs of {mode}, {jobs} at a time, logs in {out}")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        if args.judge_only:
            futures = [pool.submit(rejudge, name, out) for name, _ in runs]
        else:
            futures = [pool.submit(simulate, name, plusargs, file_list, out, extra) for name, plusargs in runs]
        for future in concurrent.futures.as_completed(futures):
            name, status, log, seconds = future.result()
            result = summarize(judge(name, status, log))
            say(f"{name}: {'PASS' if result['pass'] else 'FAIL'} in {seconds:.0f} s"
                + ("" if result["pass"] else f" ({'; '.join(result['reasons'])})"))
            results.append(result)
    order = [name for name, _ in runs]
    results.sort(key=lambda result: order.index(result["run"]))
    start = "two-state random start" if args.two_state_random is not None else "every register and memory word unknown"
    report(results, out, f"Four-state check of {mode}, {start}")
    return all(result["pass"] for result in results)


if __name__ == "__main__":
    sys.exit(main())
