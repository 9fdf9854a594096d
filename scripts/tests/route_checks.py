#!/usr/bin/env python3
# Bad inputs for the route check and the GDS merge

import argparse
import os
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GOOD_REPORT = """ss_setup_wns_ps -12.5
ss_setup_tns_ps -40.0
ss_hold_wns_ps 3.0
ss_hold_tns_ps 0.0
ff_setup_wns_ps 200.0
ff_setup_tns_ps 0.0
ff_hold_wns_ps 1.0
ff_hold_tns_ps 0.0
router_markers 0
global_route_overflow_edges 0
antenna_faults 0
wiring_faults 0
"""

# two M9 lines 0.256 um apart, and one edge on them and one away
COLUMNS_DEF = """UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M9 144 + SHAPE STRIPE ( 192400 1071 ) ( 192400 216819 )
    ;
    - VSS ( * VSS )
      + ROUTED M9 144 + SHAPE STRIPE ( 192656 1071 ) ( 192656 216819 )
    ;
END SPECIALNETS
"""
CONGESTION_REPORT = """violation type: Horizontal congestion
\tsrcs: net:a net:b
\tcomment: capacity:16 usage:22 congestion:6
\tbbox = (192.0900, 100.3200) - (192.6600, 100.8900) on Layer -
violation type: Horizontal congestion
\tsrcs: net:a
\tcomment: capacity:19 usage:20 congestion:1
\tbbox = (150.0000, 100.3200) - (150.5700, 100.8900) on Layer -
"""


def say(message):
    print(f"route_checks: {message}", flush=True)


def check_route(work, name, report, pending):
    report_file = os.path.join(work, f"{name}.rpt")
    pending_file = os.path.join(work, f"{name}.pending")
    with open(report_file, "w") as handle:
        handle.write(report)
    with open(pending_file, "w") as handle:
        handle.write(pending)
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "check_route.py"), "--report", report_file,
                             "--pending", pending_file], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF for the GDS merge case")
    parser.add_argument("--merge-args", default="", help="the merge's --tech, --lef and --gds options")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = 0

    # each case: name, report, pending list, whether the check must pass
    cases = [
        ("listed_miss", GOOD_REPORT, "rbm:slack:setup/func/SS  a listed miss\n", True),
        ("unlisted_setup", GOOD_REPORT, "", False),
        ("unlisted_markers", GOOD_REPORT.replace("router_markers 0", "router_markers 7"),
         "rbm:slack:setup/func/SS  a listed miss\n", False),
        ("unlisted_overflow", GOOD_REPORT.replace("global_route_overflow_edges 0", "global_route_overflow_edges 12"),
         "rbm:slack:setup/func/SS  a listed miss\n", False),
        ("listed_overflow", GOOD_REPORT.replace("global_route_overflow_edges 0", "global_route_overflow_edges 12"),
         "rbm:slack:setup/func/SS  a listed miss\nflow:global_route:overflow  a listed miss\n", True),
        ("overflow_under_signoff_name", GOOD_REPORT.replace("global_route_overflow_edges 0", "global_route_overflow_edges 12"),
         "rbm:slack:setup/func/SS  a listed miss\nrbm:routing:*  a listed miss\n", False),
        ("missing_figure", GOOD_REPORT.replace("ff_hold_wns_ps 1.0\n", ""),
         "rbm:slack:setup/func/SS  a listed miss\n", False),
        ("unparsed_line", GOOD_REPORT + "router markers left over\n",
         "rbm:slack:setup/func/SS  a listed miss\n", False),
    ]
    for name, report, pending, should_pass in cases:
        code, output = check_route(args.work, name, report, pending)
        passed = code == 0 and "check_route: PASS" in output
        if passed != should_pass:
            failures += 1
            say(f"{name}: MISS, the check {'passed' if passed else 'failed'}:\n{output}")
        else:
            say(f"{name}: the check {'passed' if passed else 'failed'} as it should")

    # the overflow binning reads a small DEF and report, and fails on an
    # unreadable report line and on a DEF without M9 lines
    small_def = os.path.join(args.work, "columns.def")
    with open(small_def, "w") as handle:
        handle.write(COLUMNS_DEF)
    no_lines_def = os.path.join(args.work, "no_lines.def")
    with open(no_lines_def, "w") as handle:
        handle.write(COLUMNS_DEF.replace("M9 144", "M7 144"))
    binning_cases = [
        ("binning_good", small_def, CONGESTION_REPORT, True),
        ("binning_unread_line", small_def, CONGESTION_REPORT + "capacity was short here\n", False),
        ("binning_no_box", small_def, CONGESTION_REPORT + "violation type: Horizontal congestion\n", False),
        ("binning_no_lines", no_lines_def, CONGESTION_REPORT, False),
        ("binning_cut_without_nets", small_def, CONGESTION_REPORT, False),
    ]
    for name, def_file, report, should_pass in binning_cases:
        report_file = os.path.join(args.work, f"{name}.rpt")
        with open(report_file, "w") as handle:
            handle.write(report)
        result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "overflow_by_column.py"), "--def", def_file,
                                 "--report", report_file, "--spine", "85.08", "132.77"]
                                + (["--cut-x", "200"] if name == "binning_cut_without_nets" else []),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        passed = result.returncode == 0 and "on a column" in result.stdout
        if passed != should_pass:
            failures += 1
            say(f"{name}: MISS, the binning {'passed' if passed else 'failed'}:\n{result.stdout}")
        else:
            say(f"{name}: the binning {'passed' if passed else 'failed'} as it should")

    # a merge that may not leave the macros empty must fail on them
    if args.def_file:
        out = os.path.join(args.work, "no_macros.gds")
        command = [os.environ.get("KLAYOUT_PYTHON", sys.executable), os.path.join(SCRIPTS, "merge_gds.py"),
                   "--def", args.def_file, "--top", "rbm", "--out", out] + args.merge_args.split()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode == 0 or "have no layout" not in result.stdout:
            failures += 1
            say(f"empty_macros: MISS, the merge did not fail on the macros without layout:\n{result.stdout[-2000:]}")
        else:
            say("empty_macros: the merge failed as it should")
    else:
        say("empty_macros: not run, no DEF given")
        failures += 1

    say(f"{'PASS' if failures == 0 else 'FAIL'}, {failures} cases missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
