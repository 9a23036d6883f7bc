#!/usr/bin/env bash
# Scan shift on a broken chain
#
# tests/scan_shift_broken_chain.sh NETLIST CHAIN_REPORT WORK_DIR, from the repository root
set -uo pipefail

netlist=$1
chains=$2
work=$3
broken_chain=${BROKEN_CHAIN:-1}
mkdir -p "$work"

# Pick the flop in the middle of the chain, named as in the netlist
members=$(awk -v chain=$broken_chain '$1 == chain && $2 != "lockup"' "$chains" | wc -l)
flop=$(awk -v chain=$broken_chain '$1 == chain && $2 != "lockup" { print $2 }' "$chains" \
    | sed -n "$((members / 2))p" | sed 's/\\//g')
echo "Broken chain test: cutting the scan input of $flop, flop $((members / 2)) of $members in chain $broken_chain"

# Copy the netlist with that flop's SCD pin left open
FLOP="\\$flop" awk '
    $2 == ENVIRON["FLOP"] { inside = 1 }
    inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD()"); cut++ }
    inside && /\);$/ { inside = 0 }
    { print }
    END { if (cut != 1) exit 1 }' "$netlist" > "$work/broken.v"
if [ $? -ne 0 ]; then
    echo "Broken chain test: FAIL, the scan input of $flop was not found once in $netlist"
    exit 1
fi
diff "$netlist" "$work/broken.v" | grep "^[<>]"

# Expect the shift to fail on that chain alone
tools/scan_shift.sh "$work/broken.v" "$chains" "$work/shift" > "$work/shift.log" 2>&1
status=$?
cat "$work/shift.log"
failing=$(grep -cE "^scan_shift: chain [0-9], [0-9]+ flops: ([1-9]|0 mismatches, [1-9])" "$work/shift.log")
if [ $status -ne 0 ] && grep -q "^Scan shift: FAIL$" "$work/shift.log" && [ "$failing" -eq 1 ] \
    && grep -qE "^scan_shift: chain $broken_chain, [0-9]+ flops: ([1-9]|0 mismatches, [1-9])" "$work/shift.log"; then
    echo "Broken chain test: PASS, the shift fails on chain $broken_chain alone"
    exit 0
fi
echo "Broken chain test: FAIL, the shift did not fail on chain $broken_chain alone"
exit 1
