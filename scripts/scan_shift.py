#!/usr/bin/env python3
# Scan chain shift bench

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
EXTRA_SHIFTS = 256
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
ICG = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, top):
    """Instances, assigns and ports of the top module of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)
    header, _, body = body.partition(";")
    ports = []
    instances = {}
    aliases = []

    # split the body into statements, keeping escaped names whole
    statement = []
    statements = []
    for token in re.split(r"(\\\S+\s|;)", body):
        if token == ";":
            statements.append("".join(statement))
            statement = []
        elif token:
            statement.append(token)

    for text in statements:
        text = text.strip()
        if not text:
            continue
        first = text.split()[0]
        if first in ("input", "output", "inout"):
            declared = PORT_DECL.match(text)
            if not declared:
                fail(f"unread port declaration: {text[:80]}")
            direction, _, high, low, names = declared.groups()
            for name in names.split(","):
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, net_name(name), width, high, low))
            continue
        if first in KEYWORDS and first != "assign":
            continue
        if first == "assign":
            assigned = ASSIGN.match(text)
            if not assigned:
                fail(f"unread assign: {text[:80]}")
            aliases.append((net_name(assigned.group(1)), net_name(assigned.group(2))))
            continue
        found = INSTANCE.match(text)
        if not found:
            fail(f"unread statement: {text[:80]}")
        cell, name, connections = found.groups()
        pins = {}
        for pin, net in PIN.findall(connections.strip() + ","):
            pins[pin] = net_name(net) if net.strip() else None
        instances[net_name(name)] = (cell, pins)
    return ports, instances, aliases


def trace_chains(instances, aliases):
    """Follow each chain from scan_in[k] through SI pins to scan_out[k]."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if SCAN_FLOP.match(cell) and pin == "SI":
                loads.setdefault(net, []).append((name, "SI"))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                loads.setdefault(net, []).append((name, "A"))
    alias_of = {}
    for left, right in aliases:
        alias_of.setdefault(right, []).append(left)

    chains = []
    for k in range(CHAINS):
        start = f"scan_in[{k}]"
        end = f"scan_out[{k}]"
        flops = []
        inversions = 0
        net = start
        seen = set()
        while True:
            # search forward through buffers and inverters for the next SI pin
            frontier = [(net, 0)]
            found = []
            reached_end = False
            visited = set()
            while frontier:
                current, flips = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    reached_end = True
                    end_flips = flips
                for other in alias_of.get(current, []):
                    frontier.append((other, flips))
                for load, pin in loads.get(current, []):
                    cell, pins = instances[load]
                    if pin == "SI":
                        found.append((load, flips))
                    elif pins.get("Y"):
                        frontier.append((pins["Y"], flips + (1 if INVERTER.match(cell) else 0)))
            if len(found) > 1:
                fail(f"chain {k}: {net} reaches {len(found)} scan inputs ({found[0][0]}, {found[1][0]})")
            if not found:
                if not reached_end:
                    fail(f"chain {k}: {net} after {len(flops)} flops reaches neither a flop nor {end}")
                inversions += end_flips
                break
            flop, flips = found[0]
            if flop in seen:
                fail(f"chain {k}: loops back to {flop}")
            seen.add(flop)
            flops.append(flop)
            inversions += flips + 1
            net = instances[flop][1].get("QN")
            if not net:
                fail(f"chain {k}: {flop} drives nothing from QN")
        chains.append((flops, inversions % 2))
        print(f"scan_shift: chain {k} has {len(flops)} flops from {start} to {end}")
    return chains


def cell_models(models_path, instances, macro_models):
    """Kit models for every cell type used, and the clock gates that the kit models leave out."""
    text = Path(models_path).read_text()
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    for path in macro_models:
        defined |= set(re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M))
    used = {}
    for name, (cell, pins) in instances.items():
        used.setdefault(cell, []).append(pins)
    extra = []
    for cell, pin_sets in sorted(used.items()):
        if cell in defined:
            continue
        if ICG.match(cell):
            extra.append(
                f"module {cell} (output GCLK, input CLK, input ENA, input SE);\n"
                "  reg enable;\n"
                "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                "  assign GCLK = CLK & enable;\n"
                "endmodule\n")
        elif all(not any(pins.values()) for pins in pin_sets):
            extra.append(f"module {cell};\nendmodule\n")
        else:
            fail(f"no model for {cell}")
    return "".join(extra)


def write_bench(path, ports, chains, shifts, top):
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    flips = ", ".join(str(flip) for _, flip in chains)
    held = {"rst_n": "1'b1", "presetn": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1"}
    lines = []
    lines.append("// Scan chain shift bench")
    lines.append("`timescale 1ns/1ps")
    lines.append("module rbm_scan_shift_tb;")
    lines.append(f"  localparam int CHAINS = {CHAINS};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam bit FLIP [CHAINS] = '{{{flips}}};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic pclk = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  wire  [CHAINS-1:0] scan_out;")
    connections = []
    for direction, name, width, high, low in ports:
        if name in ("clk", "pclk", "scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
            continue
        if direction == "input":
            value = held.get(name, f"{width}'d0")
            connections.append(f"    .{name} ({value})")
        else:
            range_text = f"[{high}:{low}] " if high is not None else ""
            lines.append(f"  wire {range_text}{name};")
            connections.append(f"    .{name} ({name})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("""
  // run both clocks at the 200 MHz shift rate
  always #2.5 clk = !clk;
  always #2.5 pclk = !pclk;

  logic [CHAINS-1:0] sent [SHIFTS + 1];
  int errors = 0;
  int checked = 0;
  logic [31:0] lfsr = 32'h1d87_2b41;

  initial begin
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      // present the next bit of every chain
      for (int k = 0; k < CHAINS; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[shift][k] = lfsr[0];
      end
      scan_in = sent[shift];
      @(posedge clk);
      @(negedge clk);

      // compare what each chain returns
      for (int k = 0; k < CHAINS; k++) begin
        if (shift >= LENGTH[k]) begin
          checked++;
          if (scan_out[k] !== (sent[shift - LENGTH[k] + 1][k] ^ FLIP[k])) begin
            errors++;
            if (errors <= 20) begin
              $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", k, shift,
                       scan_out[k], sent[shift - LENGTH[k] + 1][k] ^ FLIP[k]);
            end
          end
        end
      end
      if (shift % 500 == 0) begin
        $display("scan_shift: %0d of %0d shifts, %0d bits compared, %0d wrong", shift, SHIFTS, checked, errors);
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("scan_shift: %0d bits compared over %0d chains", checked, CHAINS);
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule""")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="rbm")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # read the netlist
    print(f"scan_shift: reading {args.netlist}")
    ports, instances, aliases = read_netlist(args.netlist, args.top)
    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    print(f"scan_shift: {len(instances)} instances, {len(scan_flops)} scan flops")

    # trace the chains
    chains = trace_chains(instances, aliases)
    on_chains = sum(len(flops) for flops, _ in chains)
    if on_chains != len(scan_flops):
        fail(f"{on_chains} flops on chains, but the netlist has {len(scan_flops)} scan flops")
    if any(not flops for flops, _ in chains):
        fail("a chain holds no flop")

    # write the models and the bench
    (out / "scan_cells.v").write_text(cell_models(args.models, instances, args.macro_model))
    shifts = max(len(flops) for flops, _ in chains) + EXTRA_SHIFTS
    write_bench(out / "rbm_scan_shift_tb.sv", ports, chains, shifts, args.top)
    files = [str(Path(args.models).resolve()), str((out / "scan_cells.v").resolve())]
    files += [str(Path(path).resolve()) for path in args.macro_model]
    files += [str(Path(args.netlist).resolve()), str((out / "rbm_scan_shift_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_shift: bench written for {shifts} shifts into {out}")


if __name__ == "__main__":
    main()
