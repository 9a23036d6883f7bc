#!/usr/bin/env bash
# Scan shift simulation
#
# tools/scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR, from the repository root
set -uo pipefail

netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$3
threads=${THREADS:-4}
seed=${SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Count the flops of each chain, leaving out the lockup latches
lengths=()
for chain in 0 1 2 3; do
    count=$(awk -v chain=$chain '$1 == chain && $2 != "lockup"' "$chains" | wc -l)
    if [ "$count" -eq 0 ]; then
        echo "Scan shift: FAIL, chain $chain is not in $chains"
        exit 1
    fi
    lengths+=("+length$chain=$count")
done
echo "Scan shift: $netlist, ${lengths[*]}"

# List the kit's cell, pad and SRAM models, the netlist and the testbench
{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for macro in RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "$netlist"
    echo "$(realpath tests/cases/scan_shift_tb.sv)"
} > "$work/files.f"

# Simulate in four states from an unknown start, without timing
poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify --threads "$threads" --seed "$seed" \
    "${lengths[@]}" "+seed=$seed" > "$work/scan_shift.log" 2>&1
status=$?
grep "^scan_shift:" "$work/scan_shift.log"

if [ $status -eq 0 ] && grep -q "^scan_shift: PASS$" "$work/scan_shift.log"; then
    echo "Scan shift: PASS"
    exit 0
fi
[ $status -eq 0 ] || tail -5 "$work/scan_shift.log"
echo "Scan shift: FAIL"
exit 1
