#!/bin/bash
# Bench run in four states with Poppy
#
# usage: tools/fourstate_bench.sh FILELIST LOG [--two-state-random SEED] [--two-state-zero] [--gates] -- PLUSARGS
# Runs rbm_tb from the files in FILELIST with every register and memory word
# unknown at the start, and exits with the simulator's status. With
# --two-state-random, rbm starts from random known values instead, and with
# --two-state-zero from zeros, as the sign-off's bench simulator does. With
# --gates, the cell models run without their specify blocks.
set -u

list=$1
log=$2
shift 2
options=()
while [ $# -gt 0 ]; do
  case $1 in
    --two-state-random) options+=("--two-state=random:$2" --two-state-module rbm); shift 2 ;;
    --two-state-zero) options+=("--two-state=0" --two-state-module rbm); shift ;;
    --gates) options+=(-nospecify); shift ;;
    --) shift; break ;;
    *) echo "fourstate_bench: unknown option $1" >&2; exit 2 ;;
  esac
done

if ! command -v poppy > /dev/null; then
  echo "fourstate_bench: poppy is not on PATH" | tee "$log" >&2
  exit 127
fi
echo "poppy: $(poppy --version 2>&1 | head -n 1)" > "$log"
poppy sim -f "$list" --top rbm_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 2 "${options[@]}" "$@" >> "$log" 2>&1
