#!/bin/bash
# Four-state reset check
#
# usage: scripts/sim_xcheck.sh [RTL_DIR]
# Simulates rbm with every register and memory unknown at the start and
# fails if seg_tready, sts_valid, dma_tvalid, dma_tlast, apb_pready or
# apb_pslverr is unknown once the resets have acted. RTL_DIR, when given,
# takes the place of rtl/ (a copy with a fault, to see the check fail).
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl_dir=${1:-rtl}
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

# file list: the RTL, the macro and cell models, the check's bench
python3 - "$rtl_dir" > "$out/files.f" <<'PY'
import json, sys
rtl_dir = sys.argv[1]
design = json.load(open("design.json"))
for name in design["files"]:
    print(name.replace("rtl/", rtl_dir.rstrip("/") + "/", 1) if name.startswith("rtl/") else name)
for macro in design["macros"]:
    print(f"macros/{macro}.sv")
print("tb/cell_models.sv")
print("tb/rbm_xcheck_tb.sv")
PY
for file in $(cat "$out/files.f"); do
  test -f "$file" || { echo "xcheck: FAIL, missing $file"; exit 1; }
done
echo "xcheck: four-state simulation of $(wc -l < "$out/files.f") files from $rtl_dir/"

# simulate
status=0
tools/fourstate_sim.sh "$out/files.f" rbm_xcheck_tb "$out/sim.log" || status=$?
grep -E '^(xcheck|unknown|XCHECK)' "$out/sim.log" || true

# judge
if [ "$status" -ne 0 ]; then
  grep -q '^XCHECK' "$out/sim.log" || tail -n 20 "$out/sim.log"
  echo "xcheck: FAIL, the simulator exited with $status (log $out/sim.log)"
  exit 1
fi
if [ "$(grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log" | tail -n 1)" != "XCHECK PASS" ]; then
  echo "xcheck: FAIL (log $out/sim.log)"
  exit 1
fi
echo "xcheck: PASS"
