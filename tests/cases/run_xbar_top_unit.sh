#!/bin/bash
# Build and run the top-level unit testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/tests/xbar_top_unit}
jobs=${JOBS:-2}
cd "$root"

if [ ! -f rtl/column_pair.v ]; then
    echo "FAIL: rtl/column_pair.v is missing"
    exit 1
fi

echo "building in $build_dir"
mkdir -p "$build_dir"
verilator --binary --timing -j "$jobs" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module xbar_top_unit_tb -Irtl --Mdir "$build_dir/obj" -o xbar_top_unit \
    rtl/*.v model/cells/*.v model/sram/*.v tests/cases/xbar_top_unit_tb.sv \
    > "$build_dir/build.log" 2>&1 || { tail -30 "$build_dir/build.log"; echo "FAIL: build"; exit 1; }

echo "running"
"$build_dir/obj/xbar_top_unit" | tee "$build_dir/run.log"

if [ "$(grep -v '^- ' "$build_dir/run.log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL: xbar_top_unit"
    exit 1
fi
echo "PASS: xbar_top_unit"
