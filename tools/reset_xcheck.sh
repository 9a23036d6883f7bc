#!/usr/bin/env bash
# Four-state reset check of the RTL in the simulator
#
# tools/reset_xcheck.sh WORK_DIR [+no_reset], from the repository root; NETLIST=FILE checks a netlist in
# place of the RTL
set -uo pipefail

work=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# List the kit's cell, pad and SRAM models, the RTL and the testbench
{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for macro in RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    if [ -n "${NETLIST:-}" ]; then
        realpath "$NETLIST"
    else
        ls rtl/*.v | xargs realpath
    fi
    realpath tests/cases/reset_xcheck_tb.sv
} > "$work/files.f"

# Simulate in four states from an unknown start, without timing
poppy sim -f "$work/files.f" --top reset_xcheck_tb -nospecify --seed 1 "$@" > "$work/reset_xcheck.log" 2>&1
status=$?
grep "^reset_xcheck:" "$work/reset_xcheck.log"
if [ $status -eq 0 ] && grep -q "^reset_xcheck: PASS$" "$work/reset_xcheck.log"; then
    exit 0
fi
[ $status -eq 0 ] || tail -5 "$work/reset_xcheck.log"
exit 1
