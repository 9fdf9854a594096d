#!/usr/bin/env python3
"""Fail on global route overflow, router markers or negative slack of the routed design that the pending list does not name."""

import argparse
import fnmatch
import sys


def read_report(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = float(words[1])
    return figures


def read_pending(path, level):
    keys = []
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            key = line.split()[0]
            name, _, rest = key.partition(":")
            if fnmatch.fnmatch(level, name):
                keys.append(rest)
    return keys


def listed(pending, item):
    return any(fnmatch.fnmatch(item, key) or fnmatch.fnmatch(item.split(":")[0], key) for key in pending)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the final stage's summary")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", default="rbm")
    parser.add_argument("--flow-level", default="flow",
                        help="the pending list's name for the layout flow's own items, which the sign-off does not judge")
    args = parser.parse_args()

    required = ["ss_setup_wns_ps", "ss_hold_wns_ps", "ff_setup_wns_ps", "ff_hold_wns_ps", "router_markers",
                "global_route_overflow_edges"]
    try:
        figures = read_report(args.report)
        pending = read_pending(args.pending, args.level)
        flow_pending = read_pending(args.pending, args.flow_level)
    except (OSError, ValueError) as error:
        print(f"check_route: FAIL, {error}")
        return 1
    missing = [name for name in required if name not in figures]
    if missing:
        print(f"check_route: FAIL, the report lacks {' '.join(missing)}")
        return 1

    # map each figure to the sign-off item that would carry it
    misses = []
    for corner, kit_corner in (("ss", "SS"), ("ff", "FF")):
        for check in ("setup", "hold"):
            slack = figures[f"{corner}_{check}_wns_ps"]
            item = f"slack:{check}/func/{kit_corner}"
            state = "listed" if listed(pending, item) else "not listed"
            print(f"check_route: {check} at {kit_corner} {slack:.1f} ps" + (f" ({state} as {item})" if slack < 0 else ""))
            if slack < 0 and not listed(pending, item):
                misses.append(f"{check} slack {slack:.1f} ps at {kit_corner}")
    overflow = int(figures["global_route_overflow_edges"])
    # The sign-off's routing check judges the routed wires, not the global
    # router's capacity, so this item is the flow's own.
    item = "global_route:overflow"
    print(f"check_route: {overflow} gcell edges over capacity after global routing"
          + (f" ({'listed' if listed(flow_pending, item) else 'not listed'} as {args.flow_level}:{item})" if overflow else ""))
    if overflow and not listed(flow_pending, item):
        misses.append(f"{overflow} gcell edges over capacity after global routing")
    markers = int(figures["router_markers"])
    item = "routing:router_violations"
    print(f"check_route: {markers} router markers" + (f" ({'listed' if listed(pending, item) else 'not listed'} as {item})" if markers else ""))
    if markers and not listed(pending, item):
        misses.append(f"{markers} router markers")

    if misses:
        print("check_route: FAIL, " + "; ".join(misses))
        return 1
    print("check_route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
