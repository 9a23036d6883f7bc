#!/bin/bash
# Chip testbench runs in Verilator
set -e
cd "$(dirname "$0")/.."
root=$PWD
build=$root/build/tb/bench
mkdir -p "$build/kit"

# Copy the kit cells without the two delay cells that tb/delay_cells.v replaces
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
awk '/^module sg13g2_(dlygate4sd2_1|buf_1) /{skip=1} !skip{print} /^endmodule/{skip=0}' \
    "$cells/sg13g2_stdcell.v" > "$build/kit/sg13g2_stdcell.v"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

# Build the bench once
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
echo "bench: building in $build"
verilator --binary --timing -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tdc_chip_tb -DFUNCTIONAL --Mdir "$build/obj" -o tdc_chip_tb \
    "$build/kit/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$io" \
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/delay_cells.v $rtl model/tdc_model_pkg.sv tb/tdc_chip_tb.sv > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }

# Run each plusargs entry of design.json, or the runs named on the command line
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]")
fi
total_start=$(date +%s.%N)
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/tdc_chip_tb" $run +period_ns=8.51 > "$build/$name.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Verilator's own report lines start with "- " and follow the bench's last line
    verdict=$(grep -v "^- " "$build/$name.log" | tail -1)
    [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
    printf "bench: %-28s %6.2f s  %s\n" "$name" "$seconds" "$verdict"
done
printf "bench: all runs %.2f s, %d failed\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
