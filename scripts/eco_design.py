#!/usr/bin/env python3
# ECO design copy

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    patch = Path(args.patch).resolve()
    if not patch.is_file() or patch.stat().st_size == 0:
        sys.exit(f"eco-design: FAIL, no patch at {args.patch}")

    # copy the frozen files
    if out.exists():
        shutil.rmtree(out)
    for name in args.files:
        source = Path(name)
        if not source.is_file():
            sys.exit(f"eco-design: FAIL, missing {name}")
        target = out / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    print(f"eco-design: copied {len(args.files)} files into {out}")

    # apply the patch, refusing fuzz and partial hunks
    result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(patch)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"eco-design: FAIL, {args.patch} does not apply")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco-design: FAIL, patch left {rejects[0]}")

    # point the copy's design description at the copy
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix().rstrip("/") + "/"

    def moved(name):
        if not (out / name).is_file():
            sys.exit(f"eco-design: FAIL, {name} is named in design.json but was not copied")
        return prefix + name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco-design: {design_path} names {len(design['files'])} patched RTL files")


if __name__ == "__main__":
    main()
