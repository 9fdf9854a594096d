#!/bin/bash
# Egress study seen to fail on bad inputs
set -u

work=${1:?usage: egress_study_bad_inputs.sh WORK}
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}
rm -rf "$work" && mkdir -p "$work/empty"
failed=0

# Expect the study to stop with a failure on one bad input
expect_fail() {
  local name=$1
  shift
  echo "egress bad input: $name"
  if "$python" "$root/scripts/egress_study.py" --seeds 2 --jobs 2 --out "$work/$name" "$@" > "$work/$name.log" 2>&1; then
    echo "egress bad input: $name passed, which is wrong"
    failed=1
  elif ! grep -q "^egress: FAIL" "$work/$name.log"; then
    echo "egress bad input: $name stopped without its FAIL line"
    failed=1
  else
    echo "egress bad input: $name failed as it must ($(grep -m1 '^egress: FAIL' "$work/$name.log"))"
  fi
}

expect_fail no_design --design-dir "$work/empty"
expect_fail change_unmatched --design-dir "$root" --change "rbm_drain.sv:no such text:x"
printf 'diff -ruN a/rtl/rbm_drain.sv b/rtl/rbm_drain.sv\n--- a/rtl/rbm_drain.sv\n+++ b/rtl/rbm_drain.sv\n@@ -1,1 +1,1 @@\n-no such line\n+x\n' > "$work/stale.patch"
expect_fail patch_stale --design-dir "$root" --patch "$work/stale.patch"
expect_fail drain_stuck --design-dir "$root" --change "rbm_drain.sv:assign advance = !skid_valid;:assign advance = 1'b0;"

if [ $failed -ne 0 ]; then
  echo "EGRESS BAD INPUTS FAIL"
  exit 1
fi
echo "EGRESS BAD INPUTS PASS"
