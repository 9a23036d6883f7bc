#!/usr/bin/env bash
# Reset tree check against a buffer added after the tree was built
set -euo pipefail
cd "$(dirname "$0")/.."

layout=${LAYOUT_EXE:?the layout tool, as tools/tools.mk sets it}
odb=${1:?the placed or final database}
work=${CHECKS:-build/checks}
mkdir -p "$work"

echo "Adding a buffer to a leaf of the core reset tree in a copy of $odb"
ODB="$odb" BAD_ODB="$work/reset_rebuffered.odb" "$layout" -no_init -exit tests/cases/reset_tree_fault.tcl \
    > "$work/reset_rebuffered.log" 2>&1
grep "^planted:" "$work/reset_rebuffered.log"

echo "Checking the copy"
if ODB="$work/reset_rebuffered.odb" "$layout" -no_init -exit checks/reset_tree.tcl > "$work/reset_rebuffered_check.log" 2>&1; then
    echo "FAIL: the reset tree check passed a buffer added to the tree"
    exit 1
fi
if grep -q "FAIL: core: rebuffer_planted (sg13g2_buf_2) .* was not built with the tree" "$work/reset_rebuffered_check.log"; then
    grep -E "^FAIL|RESET TREE CHECK" "$work/reset_rebuffered_check.log"
    echo "Reset tree check caught the added buffer"
else
    echo "FAIL: the reset tree check failed for another reason"
    tail -5 "$work/reset_rebuffered_check.log"
    exit 1
fi
rm -f "$work/reset_rebuffered.odb"
