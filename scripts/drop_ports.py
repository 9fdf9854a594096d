#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"drop_ports: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", action="append", default=[])
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if not args.port:
        Path(args.out).write_text(text)
        print(f"drop_ports: copied {args.netlist} unchanged")
        return

    # find the top module header
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"{args.netlist} has no module {args.top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            fail(f"{args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # turn each output declaration into a wire, so its driver stays connected
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            fail(f"no single output declaration of {port}")
        print(f"drop_ports: {port} is an inner net of {args.top} in {args.out}")

    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
