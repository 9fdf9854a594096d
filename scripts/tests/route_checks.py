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
