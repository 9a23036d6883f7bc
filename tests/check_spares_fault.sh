#!/usr/bin/env bash
# Spare cell check against a region without spares
set -euo pipefail
cd "$(dirname "$0")/.."

layout=${LAYOUT_EXE:?the layout tool, as tools/tools.mk sets it}
odb=${1:?the placed or final database}
work=${CHECKS:-build/checks}
mkdir -p "$work"

echo "Deleting the register file's spares in a copy of $odb"
ODB="$odb" BAD_ODB="$work/no_spares.odb" "$layout" -no_init -exit tests/cases/spares_fault.tcl > "$work/no_spares.log" 2>&1
grep "^planted:" "$work/no_spares.log"

echo "Checking the copy"
if ODB="$work/no_spares.odb" "$layout" -no_init -exit checks/spares.tcl > "$work/no_spares_check.log" 2>&1; then
    echo "FAIL: the spare check passed a region without spares"
    exit 1
fi
if grep -q "FAIL: registers has no spare in its region" "$work/no_spares_check.log"; then
    grep -E "^FAIL|SPARES CHECK" "$work/no_spares_check.log"
    echo "Spare check caught the region without spares"
else
    echo "FAIL: the spare check failed for another reason"
    tail -5 "$work/no_spares_check.log"
    exit 1
fi
