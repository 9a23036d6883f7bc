#!/usr/bin/env bash
# Line-delay check against a shortened line
set -euo pipefail
cd "$(dirname "$0")/.."

layout=${LAYOUT_EXE:?the layout tool, as tools/tools.mk sets it}
odb=${1:?the routed database}
spef=${2:?its fast-corner parasitics}
work=${CHECKS:-build/checks}
mkdir -p "$work"

echo "Shortening one line in a copy of $odb"
ODB="$odb" BAD_ODB="$work/short_line.odb" "$layout" -no_init -exit tests/cases/line_short.tcl > "$work/short_line.log" 2>&1
grep "^planted:" "$work/short_line.log"

echo "Checking the shortened copy"
if ODB="$work/short_line.odb" SPEF="$spef" "$layout" -no_init -exit checks/line_delay.tcl > "$work/short_line_check.log" 2>&1; then
    echo "FAIL: the line-delay check passed a shortened line"
    exit 1
fi
if grep -q "Line channel 3 lead .* misses" "$work/short_line_check.log"; then
    grep "Line channel 3 lead" "$work/short_line_check.log"
    echo "Line-delay check caught the shortened line"
else
    echo "FAIL: the line-delay check failed for another reason"
    tail -5 "$work/short_line_check.log"
    exit 1
fi
