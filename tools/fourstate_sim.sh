#!/bin/bash
# Four-state simulation with Poppy
#
# usage: tools/fourstate_sim.sh FILELIST TOP LOG
# Runs TOP from the files in FILELIST with every register and memory
# starting unknown, and exits with the simulator's status.
set -u

list=$1
top=$2
log=$3

echo "poppy: $(poppy --version 2>&1 | head -n 1)" > "$log"
poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 4 >> "$log" 2>&1
