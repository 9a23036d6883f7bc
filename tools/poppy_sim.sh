#!/usr/bin/env bash
# Four-state simulation
#
# tools/poppy_sim.sh FILE_LIST TOP LOG [OPTIONS_AND_PLUSARGS...], from the repository root
set -uo pipefail

files=$1
top=$2
log=$3
shift 3

# Compile and run at once in four states, without timing checks
poppy sim -f "$files" --top "$top" -nospecify --threads "${THREADS:-2}" --seed "${SEED:-1}" "$@" > "$log" 2>&1
