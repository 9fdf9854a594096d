#!/usr/bin/env bash
# Protocol model runs

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=4
limit=300

# check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (Debian packages rumur, gcc, coreutils)" >&2
    exit 2
  fi
done
mkdir -p "$out"

failures=0
summary=()

# Substitute constants into a copy of the model. Every NAME=VALUE must match
# exactly one constant line, or the run fails before it starts.
make_copy() {
  local source=$1 copy=$2 setting name value count
  shift 2
  cp "$source" "$copy"
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c "^  $name: .*;\$" "$copy" || true)
    if [ "$count" != 1 ]; then
      echo "run_models: constant $name found $count times in $(basename "$source")" >&2
      return 1
    fi
    sed -i "s/^  $name: .*;\$/  $name: $value;/" "$copy"
  done
}

# Run one configuration. expect is "pass" or the message that the run must
# fail with.
run() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local copy=$out/$name.m log=$out/$name.log binary=$out/$name
  local status verdict states seconds compile

  echo "model: $name: generating the verifier"
  if ! make_copy "$here/$model" "$copy" "$@"; then
    summary+=("$name: FAIL (bad constant)")
    failures=$((failures + 1))
    return
  fi
  rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$out/$name.c" "$copy"

  echo "model: $name: compiling"
  SECONDS=0
  gcc -std=c11 -O2 -mcx16 -o "$binary" "$out/$name.c" -lpthread
  compile=$SECONDS

  echo "model: $name: checking"
  status=0
  SECONDS=0
  timeout "$limit" "$binary" > "$log" 2>&1 || status=$?
  seconds=$SECONDS
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -n 1 | tr -dc '0-9' || true)
  [ -n "$states" ] || states=unknown

  if [ "$status" = 124 ]; then
    verdict="FAIL (over $limit s)"
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log" && ! grep -q 'not hit' "$log"; then
      verdict="pass"
    else
      verdict="FAIL (exit $status, see $log)"
      grep -E 'not hit|failed|violated|deadlock|undefined' "$log" | head -n 5 >&2 || true
    fi
  elif [ "$status" != 0 ] && grep -qF "$expect" "$log"; then
    verdict="fails as expected: $expect"
  else
    verdict="FAIL (expected: $expect, exit $status)"
  fi

  echo "model: $name: $verdict, $states states, check ${seconds} s, compile ${compile} s"
  summary+=("$name: $verdict, $states states, check ${seconds} s, compile ${compile} s")
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
}

# message model, one context with reopen
run messages_one_context rbm_messages.m off pass

# message model, two contexts opened once
run messages_two_contexts rbm_messages.m off pass \
  CTXS=2 SPACE=4 REOPEN=false INGRESS_DEPTH=1

# message model, one island slot
run messages_one_slot rbm_messages.m off pass \
  SLOTS=1 REOPEN=false OPEN_AT_START=false

# message model, known faults that must still be found
run messages_untagged rbm_messages.m off "delivered bytes labelled with another connection" \
  TAGGED=false
run messages_no_rescue rbm_messages.m off "an in-order segment never waits for pages that cannot return" \
  CTXS=2 SPACE=4 REOPEN=false INGRESS_DEPTH=1 RESCUE=false
run messages_no_rescue_entry rbm_messages.m off "an in-order segment never waits for pages that cannot return" \
  DROP_DEPTH=4 RESCUE_ENTRIES=0
run messages_one_drop_entry rbm_messages.m off "drop report lost, drop queue full" \
  DROP_ENTRIES=1 RESCUE_ENTRIES=0 RESCUE=false FLOOR_RAISE=false
run messages_rescue_keeps_own rbm_messages.m off "an in-order segment never waits for pages that cannot return" \
  RESCUE_KEEPS_OWN=true

# pipeline model, one context with streaming segments
run pipeline_streaming rbm_pipeline.m stuttering pass

# pipeline model, two contexts with one-beat segments
run pipeline_bypass rbm_pipeline.m stuttering pass \
  CTXS=2 SPACE=2 MAX_BEATS=1 BANK_PAGES=2 FLOOR=1

# pipeline model, discards of chains of two pages
run pipeline_discard rbm_pipeline.m stuttering pass \
  SPACE=5 MAX_BEATS=2 BANK_PAGES=2 FLOOR=2

# pipeline model, known faults that must still be found
run pipeline_bypass_ages_on_bubbles rbm_pipeline.m stuttering "compare stage used stale context or island state" \
  CTXS=2 SPACE=2 MAX_BEATS=1 BANK_PAGES=2 FLOOR=1 BYPASS_SHIFT_ON_BUBBLE=true
run pipeline_bypass_two_deep rbm_pipeline.m stuttering "compare stage used stale context or island state" \
  CTXS=2 SPACE=2 MAX_BEATS=1 BANK_PAGES=2 FLOOR=1 BYPASS_DEPTH=2
run pipeline_room_without_write_stage rbm_pipeline.m stuttering "drain job queue overflow" \
  CTXS=2 SPACE=2 MAX_BEATS=1 BANK_PAGES=2 FLOOR=1 ROOM_COUNTS_WRITE_STAGE=false
run pipeline_relink_held_at_decide rbm_pipeline.m stuttering "held relink stored after the joined page's last link was written" \
  RELINK_CHECK_AT_WRITE=false
run pipeline_offers_in_two_banks rbm_pipeline.m stuttering "decide holds for a second offer although the pages are free" \
  SPACE=6 MAX_BEATS=2 FLOOR=1 OFFER_SAME_BANK=false
run pipeline_job_queue_below_room rbm_pipeline.m stuttering "deadlock" \
  CTXS=2 SPACE=2 MAX_BEATS=1 BANK_PAGES=2 FLOOR=1 JOB_DEPTH=1

echo
echo "model: summary"
printf '  %s\n' "${summary[@]}"
if [ "$failures" != 0 ]; then
  echo "model: $failures runs failed"
  exit 1
fi
echo "model: all runs as expected"
