#!/bin/bash
# Build the tile testbench once and run every run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=${PERIOD_NS:-0.94118}
defines=${BENCH_DEFINES:-}
cd "$root"

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=masks_limits +seed=2"
  "+test=slot_reuse"
  "+test=full_queue"
  "+test=registers +seed=3"
  "+test=clamp"
  "+test=reset_core"
  "+test=reset_reg"
  "+test=reset_both"
  "+test=reset_random_start +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
  "+test=contention +seed=5"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
echo "bench: building in $build"
mkdir -p "$build"
sources=(rtl/*.v model/sram/*.v model/cells/*.v model/xbar_tile_model.sv tb/xbar_tile_tb.sv)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl $defines \
    --top-module xbar_tile_tb -Mdir "$build" -j 3 --build-jobs 3 \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "bench: build failed"
  exit 1
fi

# Run
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+test=//; s/ +verilator.*//; s/ +/,/g')
  log="$build/run.$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/Vxbar_tile_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | sed -n '/BENCH /p' | tail -1)
  figures=$(grep '^FIGURE ' "$log" | grep -v 'FIGURE cycles\|_ns ' | sed 's/FIGURE //' | tr '\n' ' ')
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    failed=$((failed + 1))
    printf 'FAIL %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 '^ERROR' "$log")"
  else
    printf 'pass %-28s %6.2f s  %s\n' "$name" "$seconds" "$figures"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'bench: %d runs, %d failed, %.1f s in all\n' "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
