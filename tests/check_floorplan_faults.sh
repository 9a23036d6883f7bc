#!/usr/bin/env bash
# Floorplan check against planted faults
set -euo pipefail
cd "$(dirname "$0")/.."

layout=${LAYOUT_EXE:?the layout tool, as tools/tools.mk sets it}
placed=${1:?the placed database}
work=${CHECKS:-build/checks}
mkdir -p "$work"

echo "Planting faults in a copy of $placed"
ODB="$placed" BAD_ODB="$work/faulty.odb" "$layout" -no_init -exit tests/cases/floorplan_faults.tcl > "$work/plant.log" 2>&1
grep "^planted:" "$work/plant.log"

echo "Checking the faulty copy"
if ODB="$work/faulty.odb" STAGE=placed CONFIG=flow/config.mk "$layout" -no_init -exit checks/floorplan.tcl > "$work/faulty.log" 2>&1; then
    echo "FAIL: the floorplan check passed a faulty layout"
    exit 1
fi
missed=0
for fault in "is placed R90" "cells in the keep-out" "out of bond order on the west side" "chain 1 from"; do
    if grep -q "FAIL: .*$fault" "$work/faulty.log"; then
        echo "found: $fault"
    else
        echo "missed: $fault"
        missed=1
    fi
done
if [ "$missed" -ne 0 ]; then
    echo "FAIL: the floorplan check missed a planted fault"
    exit 1
fi
echo "Floorplan check caught every planted fault"
