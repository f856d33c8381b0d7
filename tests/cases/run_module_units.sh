#!/usr/bin/env bash
# Unit testbenches of the row input and the input scheduler
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/tests/module_units}"
jobs="${JOBS:-2}"

command -v verilator >/dev/null || { echo "unit: verilator not found"; exit 1; }

row_input_sources=("$root/model/cells/ICGx1_ASAP7_75t_R.v" "$rtl/clock_gate.v" "$rtl/row_input.v")
input_scheduler_sources=("$rtl/input_scheduler.v")

failed=0
for module in row_input input_scheduler; do
    folder="$build/$module"
    mkdir -p "$folder"
    sources_name="${module}_sources[@]"

    # Build the bench against the module in $rtl
    echo "unit: building $module from $rtl"
    if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module "${module}_unit_tb" --Mdir "$folder/obj" -o "$module" \
        "${!sources_name}" "$root/tests/cases/${module}_unit_tb.sv" > "$folder/build.log" 2>&1; then
        tail -30 "$folder/build.log"
        echo "FAIL: build of $module"
        failed=$((failed + 1))
        continue
    fi

    # Run it and read its last line
    echo "unit: running $module"
    "$folder/obj/$module" | tee "$folder/run.log" || true
    if [ "$(grep -v '^- ' "$folder/run.log" | tail -1)" = "BENCH PASS" ]; then
        echo "PASS: ${module}_unit"
    else
        echo "FAIL: ${module}_unit"
        failed=$((failed + 1))
    fi
done

[ "$failed" -eq 0 ]
