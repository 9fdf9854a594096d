#!/usr/bin/env python3
# Bad inputs for the four-state reset check

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "fourstate.py")


def say(message):
    print(f"fourstate_bad_inputs: {message}", flush=True)


def run_check(work, name, arguments):
    """Run the check into its own folder and keep its output in a log."""
    out = os.path.join(work, name)
    os.makedirs(out, exist_ok=True)
    command = [sys.executable, CHECK, "--out", out] + arguments
    say(f"{name}: running {' '.join(command[1:])}")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout


def expect_failure(code, output, needles):
    """A bad input passes only when the check fails, and for the reason that the edit made."""
    problems = []
    lines = output.strip().splitlines()
    if code == 0:
        problems.append("the check exited 0")
    if not lines or lines[-1] != "FOURSTATE FAIL":
        problems.append(f"the last line is '{lines[-1] if lines else 'missing'}'")
    for needle in needles:
        if needle not in output:
            problems.append(f"no line says '{needle}'")
    return problems


def copy_design(source, target):
    """A design folder with the layout that the check reads."""
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    shutil.copy(os.path.join(source, "design.json"), target)
    for folder in ("rtl", "tb", "model", "macros"):
        shutil.copytree(os.path.join(source, folder), os.path.join(target, folder))


def edit(path, old, new):
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise SystemExit(f"fourstate_bad_inputs: the edit of {path} does not apply")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description="bad inputs for the four-state reset check")
    parser.add_argument("--work", required=True)
    parser.add_argument("--registers", required=True, help="register list of an earlier run of the check")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(args.registers):
        raise SystemExit(f"fourstate_bad_inputs: no register list {args.registers}")
    results = []

    # name a run that the bench does not have
    code, output = run_check(work, "unknown_run", ["--runs", "islands,no_such_run", "--registers", args.registers])
    results.append(("unknown_run", expect_failure(code, output, ["unknown run no_such_run"])))

    # take away one macro model
    design = os.path.join(work, "design_missing")
    copy_design(ROOT, design)
    os.remove(os.path.join(design, "macros", "fakeram7_64x28.sv"))
    code, output = run_check(work, "missing_file", ["--design-dir", design, "--runs", "cutthrough"])
    results.append(("missing_file", expect_failure(code, output, ["missing file", "fakeram7_64x28.sv"])))

    # a register list with an unparsed line
    broken = os.path.join(work, "registers_unparsed.tsv")
    with open(args.registers) as source, open(broken, "w") as target:
        target.write(source.read() + "R1 core 1\n")
    code, output = run_check(work, "unparsed_list", ["--runs", "cutthrough", "--registers", broken])
    results.append(("unparsed_list", expect_failure(code, output, ["unparsed line"])))

    # a monitor list that names a register the design does not have
    broken = os.path.join(work, "registers_renamed.tsv")
    with open(args.registers) as source:
        lines = source.read().splitlines()
    index = next(number for number, line in enumerate(lines) if line.startswith("R1\tcore\t"))
    fields = lines[index].split("\t")
    fields[4] = fields[4] + "_gone"
    lines[index] = "\t".join(fields)
    with open(broken, "w") as target:
        target.write("\n".join(lines) + "\n")
    code, output = run_check(work, "renamed_register", ["--runs", "cutthrough", "--registers", broken])
    results.append(("renamed_register", expect_failure(code, output, ["cutthrough: FAIL", "no bench verdict"])))

    # A register with a reset value that loads an unknown value at the end
    # of each APB transfer: the check must name the register and the port.
    design = os.path.join(work, "design_unknown_load")
    copy_design(ROOT, design)
    edit(os.path.join(design, "rtl", "rbm_apb.sv"),
         "        pready_q  <= 1'b0;\n        pslverr_q <= 1'b0;\n",
         "        pready_q  <= 1'b0;\n        pslverr_q <= 1'bx;\n")
    code, output = run_check(work, "unknown_load", ["--design-dir", design, "--runs", "cutthrough"])
    results.append(("unknown_load", expect_failure(code, output, ["R1 first hits", "u_apb.pslverr_q", "apb_pslverr"])))

    passed = 0
    for name, problems in results:
        if problems:
            say(f"{name}: MISSED, {'; '.join(problems)} (log {work}/{name}.log)")
        else:
            say(f"{name}: the check failed as it should")
            passed += 1
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
