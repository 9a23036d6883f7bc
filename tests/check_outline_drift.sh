#!/usr/bin/env bash
# Frozen outline against the synthesized netlist, and against a planted area drift
set -euo pipefail
cd "$(dirname "$0")/.."

layout=${LAYOUT_EXE:?the layout tool, as tools/tools.mk sets it}
synthesized=${1:?the synthesized database}
work=${CHECKS:-build/checks}/outline
mkdir -p "$work"
export IO_SEALRING_OFFSET=70 IO_BONDPAD_SIZE=70 IO_LENGTH=180

echo "Deriving the outline from $synthesized"
ODB="$synthesized" OUTLINE=flow/outline.tcl "$layout" -no_init -exit tests/cases/outline_run.tcl > "$work/outline.log" 2>&1 \
    || { tail -5 "$work/outline.log"; echo "FAIL: the outline stopped on the synthesized netlist"; exit 1; }
grep "^Outline:\|^outline:" "$work/outline.log"

# Plant a frozen area 5% below the measured one
echo "Deriving the outline with the frozen area 5% low"
awk '/^set frozen_cell_area/ { printf "set frozen_cell_area %.1f\n", $3 * 0.95; next } { print }' flow/outline.tcl > "$work/outline_drift.tcl"
if ODB="$synthesized" OUTLINE="$work/outline_drift.tcl" "$layout" -no_init -exit tests/cases/outline_run.tcl > "$work/drift.log" 2>&1 \
    && grep -q "^outline: DIE_AREA" "$work/drift.log"; then
    echo "FAIL: the outline accepted a netlist 5% away from the frozen area"
    exit 1
fi
grep -o "cell area .*derive the outline again" "$work/drift.log" | head -1
echo "Outline check caught the planted drift"
