#!/usr/bin/env bash
# Four-state reset check of the chip
#
# tests/reset_xcheck.sh [--undriven-reset], from the repository root. The
# option leaves rst_n floating, and the check must then fail: that was seen
# with 700 of 700 cycles unknown, which shows that the check can fail.
set -uo pipefail

work=build/tests/reset_xcheck
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
plusargs=()
[ "${1:-}" = "--undriven-reset" ] && plusargs+=("+undriven_reset")

# List the kit's cell, pad and SRAM models, the RTL and the check's bench
{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for macro in RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    python3 -c "import json; [print(f) for f in json.load(open('design.json'))['files']]"
    echo "tests/cases/reset_xcheck_tb.sv"
} > "$work/files.f"

echo "Reset check: simulating in four states ${plusargs[*]}"
tools/poppy_sim.sh "$work/files.f" reset_xcheck_tb "$work/reset_xcheck.log" -D FUNCTIONAL "${plusargs[@]}"
status=$?
grep "^\[.*reset check\|RESET CHECK\|after reset:" "$work/reset_xcheck.log" | head -8
if [ $status -eq 0 ] && grep -q "^RESET CHECK PASS" "$work/reset_xcheck.log"; then
    echo "Reset check: PASS"
    exit 0
fi
[ $status -eq 0 ] || tail -3 "$work/reset_xcheck.log"
echo "Reset check: FAIL"
exit 1
