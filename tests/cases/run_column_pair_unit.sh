#!/usr/bin/env bash
# Column-pair unit bench at each read-ahead depth
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/column_pair_unit}"
depths="${DEPTHS:-1 2 3}"
seeds="${SEEDS:-1 2}"
jobs="${JOBS:-2}"

sources=(
    "$root/model/cells/ICGx1_ASAP7_75t_R.v"
    "$root/model/sram/fakeram7_64x256.v"
    "$root/rtl/clock_gate.v"
    "$root/rtl/sram_64x256.v"
    "$root/rtl/crosspoint.v"
    "$root/rtl/output_scheduler.v"
    "$root/rtl/column_pair.v"
    "$root/tests/cases/column_pair_unit_tb.sv"
)

command -v verilator >/dev/null || { echo "unit: verilator not found"; exit 1; }

failed=0
for depth in $depths; do
    folder="$build/depth$depth"
    mkdir -p "$folder"

    # Build the bench for this depth
    echo "unit: building read-ahead depth $depth"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
        --top-module column_pair_unit_tb -I"$root/rtl" \
        +define+XBAR_READ_AHEAD="$depth" \
        --Mdir "$folder" -j "$jobs" -o column_pair_unit_tb \
        "${sources[@]}" > "$folder/build.log" 2>&1 || {
        echo "unit: build failed at depth $depth, see $folder/build.log"
        exit 1
    }

    # Run each seed and read the verdict on the last line
    for seed in $seeds; do
        log="$folder/seed$seed.log"
        echo "unit: depth $depth seed $seed"
        status=0
        (cd "$root" && "$folder/column_pair_unit_tb" +seed="$seed" +verilator+quiet) > "$log" 2>&1 || status=$?
        grep -E '^(test|  )' "$log" || true
        if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -qE '^FAIL|BENCH FAIL' "$log"; then
            echo "unit: FAIL at depth $depth seed $seed, see $log"
            grep -m 10 '^FAIL' "$log" || true
            failed=1
        else
            echo "unit: pass at depth $depth seed $seed"
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "unit: FAIL"
    exit 1
fi
echo "unit: PASS"
