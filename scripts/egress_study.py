#!/usr/bin/env python3
# Workload egress over many bench seeds

import argparse
import concurrent.futures
import os
import re
import shutil
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fourstate import BENCH_WRAPPER, CheckError, load_design  # noqa: E402

PROBE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "egress_probe.sv")
GOAL = 99.0
RUN_TIMEOUT = 900


def say(message):
    print(f"egress: {message}", flush=True)


def probed_bench(bench, out):
    # Insert the probe ahead of the bench module's last endmodule.
    top = next(path for path in bench if os.path.basename(path) == "rbm_tb.sv")
    with open(top) as handle:
        text = handle.read()
    at = text.rfind("endmodule")
    if at < 0:
        raise CheckError(f"no endmodule in {top}")
    with open(PROBE) as handle:
        probe = handle.read()
    path = os.path.join(out, "rbm_tb_probed.sv")
    with open(path, "w") as handle:
        handle.write(text[:at] + probe + "\n" + text[at:])
    return [path if name == top else name for name in bench]


def changed_copy(sources, changes, out):
    # Apply FILE:OLD:NEW text changes to a copy of the sources.
    folder = os.path.join(out, "rtl")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in sources:
        target = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, target)
        copies.append(target)
    for change in changes:
        name, old, new = change.split(":", 2)
        target = os.path.join(folder, name)
        with open(target) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise CheckError(f"change {change!r} matches {text.count(old)} times in {name}")
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
        say(f"changed {name}: {old!r} -> {new!r}")
    return copies


def patched_copy(sources, patch, out):
    # Apply a unified diff of rtl/ files to a copy of the sources, refusing
    # fuzz and partial hunks.
    folder = os.path.join(out, "patched")
    rtl = os.path.join(folder, "rtl")
    os.makedirs(rtl, exist_ok=True)
    copies = []
    for path in sources:
        target = os.path.join(rtl, os.path.basename(path))
        shutil.copyfile(path, target)
        copies.append(target)
    if not os.path.isfile(patch) or os.path.getsize(patch) == 0:
        raise CheckError(f"no patch at {patch}")
    result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    for name in os.listdir(rtl):
        if name.endswith((".rej", ".orig")):
            raise CheckError(f"{patch} left {name}")
    say(f"applied {patch}")
    return copies


def run_seed(seed, files, out):
    log = os.path.join(out, f"workload_seed{seed}.log")
    command = ["bash", BENCH_WRAPPER, files, log, "--two-state-zero", "--", "+test=workload", f"+seed={seed}"]
    try:
        status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=RUN_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    return seed, status, log


def parse(seed, status, log):
    with open(log) as handle:
        text = handle.read()
    if status != 0 or not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise CheckError(f"seed {seed}: the workload run did not pass (status {status}, {log})")
    row = {"seed": seed}
    for name in ("ingress_pct", "egress_pct"):
        found = re.search(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
        if not found:
            raise CheckError(f"seed {seed}: no FIGURE {name} in {log}")
        row[name] = float(found.group(1))
    blocked = re.search(r"workload: \d+ cycles in the window, \d+ beats in, \d+ beats out, (\d+) blocked reads", text)
    if not blocked:
        raise CheckError(f"seed {seed}: no window line in {log}")
    row["blocked_reads"] = int(blocked.group(1))
    probe = re.search(r"^PROBE (.*)$", text, re.M)
    if not probe:
        raise CheckError(f"seed {seed}: no PROBE line in {log}")
    for pair in probe.group(1).split():
        key, value = pair.split("=")
        row[key] = int(value)
    return row


def main():
    parser = argparse.ArgumentParser(description="workload egress over many bench seeds")
    parser.add_argument("--design-dir", default=".", help="folder with design.json")
    parser.add_argument("--seeds", type=int, default=24)
    parser.add_argument("--change", action="append", default=[],
                        help="FILE:OLD:NEW, a text change to a copy of the RTL")
    parser.add_argument("--patch", help="a unified diff of rtl/ files, applied to a copy of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    try:
        design_dir = os.path.abspath(args.design_dir)
        out = os.path.abspath(args.out)
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        design, sources, macros, cells, bench, runs = load_design(design_dir)
        if args.patch:
            sources = patched_copy(sources, args.patch, out)
        if args.change:
            sources = changed_copy(sources, args.change, out)
        files = os.path.join(out, "files.f")
        with open(files, "w") as handle:
            handle.write("\n".join(sources + macros + [cells] + probed_bench(bench, out)) + "\n")
        say(f"{args.seeds} workload runs of {design_dir}, {args.jobs} at a time")

        rows = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for seed, status, log in pool.map(lambda s: run_seed(s, files, out), range(1, args.seeds + 1)):
                row = parse(seed, status, log)
                say(f"seed {seed}: egress {row['egress_pct']:.2f}%, {row['blocked_reads']} blocked reads")
                rows.append(row)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    keys = list(rows[0].keys())
    with open(os.path.join(out, "egress.csv"), "w") as handle:
        handle.write(",".join(keys) + "\n")
        for row in rows:
            handle.write(",".join(str(row[key]) for key in keys) + "\n")

    egress = [row["egress_pct"] for row in rows]
    below = [row["seed"] for row in rows if row["egress_pct"] < GOAL]
    say(f"egress mean {statistics.mean(egress):.3f}%, sd {statistics.stdev(egress):.3f}, "
        f"min {min(egress):.2f}%, max {max(egress):.2f}%")
    lost = {key: sum(row[key] for row in rows) for key in keys if key not in ("seed", "ingress_pct", "egress_pct",
                                                                               "blocked_reads", "beat")}
    say("slots without a beat, summed over the seeds: "
        + ", ".join(f"{key} {value}" for key, value in lost.items() if value))
    say(f"EGRESS STUDY {len(below)} of {len(rows)} seeds under {GOAL:g}%"
        + (f" (seeds {' '.join(map(str, below))})" if below else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
