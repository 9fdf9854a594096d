#!/bin/bash
# Bad input for the ECO stage's check that no frozen cell moves
#
# usage: scripts/tests/eco_stage_bad_input.sh WORK_DIR
# Runs the ECO stage into WORK_DIR with one frozen cell moved by a site
# before the check, and passes only if the stage stops on that cell.
set -u
work=${1:?work folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
echo "eco_stage_bad_input: running the ECO stage with one frozen cell moved"
make -C "$root" --no-print-directory -o build/rbm/flow/6_eco.odb -o build/eco1/synth/rbm.v \
  ECO_FLOW_DIR="$work" RBM_ECO_BAD_INPUT=moved_cell "$work/6_eco.odb" > "$work/run.log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "eco_stage_bad_input: FAIL, the stage passed with a moved cell"
  exit 1
fi
if ! grep -q "eco: bad input: moved" "$work/6_eco.log" || ! grep -q "frozen cells moved and" "$work/6_eco.log"; then
  echo "eco_stage_bad_input: FAIL, the stage stopped for another reason (see $work/6_eco.log)"
  tail -n 5 "$work/6_eco.log"
  exit 1
fi
grep "frozen cells moved and" "$work/6_eco.log"
echo "eco_stage_bad_input: PASS, the stage stopped on the moved cell as it should"
