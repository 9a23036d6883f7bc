#!/usr/bin/env bash
# Reset check against a reset left unknown
set -uo pipefail
cd "$(dirname "$0")/.."

echo "Running the reset check with rst_n left unknown"
if tools/reset_xcheck.sh ${CHECKS:-build/checks}/reset_xcheck_fault +no_reset; then
    echo "FAIL: the reset check passed without a reset"
    exit 1
fi
echo "Reset check caught the missing reset"
