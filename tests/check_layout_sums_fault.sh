#!/usr/bin/env bash
# Layout sum check against a GDS with one shape moved
set -euo pipefail
cd "$(dirname "$0")/.."

sums=${1:?committed sums}
work=build/checks/layout_fault
rm -rf "$work"
mkdir -p "$work/build/flow/synth" "$work/build/flow/final"

echo "Linking the built views into $work, with a copy of the final GDS"
for path in $(grep -v '^#' "$sums" | awk '{print $2}'); do
    ln -s "$PWD/$path" "$work/$path"
done
rm "$work/build/flow/final/tdc_chip.gds"
python3 tests/cases/move_gds_point.py build/flow/final/tdc_chip.gds "$work/build/flow/final/tdc_chip.gds"

echo "Checking the copy"
if checks/layout_sums.sh check "$sums" "$work" > "$work/check.log" 2>&1; then
    echo "FAIL: the layout sum check passed a moved shape"
    exit 1
fi
if grep -q "^differs: build/flow/final/tdc_chip.gds" "$work/check.log" && grep -q "LAYOUT SUMS FAIL" "$work/check.log"; then
    grep -E "^differs|LAYOUT SUMS" "$work/check.log"
    echo "Layout sum check caught the moved shape"
else
    echo "FAIL: the layout sum check failed for another reason"
    cat "$work/check.log"
    exit 1
fi
