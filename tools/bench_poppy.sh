#!/bin/bash
# Tile testbench in the four-state simulator Poppy
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench_poppy}
period_ns=${PERIOD_NS:-0.94118}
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
  "+test=reset_random_start +seed=4"
  "+test=contention +seed=5"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# List the sources
mkdir -p "$build"
ls rtl/*.v model/sram/*.v model/cells/*.v model/xbar_tile_model.sv tb/xbar_tile_tb.sv > "$build/files.f"

# Run each from its own start; the random-start run begins in two states
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+test=//; s/ +/,/g')
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  options=()
  case "$plusargs" in
    *reset_random_start*) options=(--two-state=random:${seed:-1} --two-state-module xbar_tile) ;;
  esac
  log="$build/run.$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s)
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" +incdir+rtl --top xbar_tile_tb --seed "${seed:-1}" --threads 3 \
    --cache "$build/cache" "${options[@]}" $plusargs +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep '^BENCH ' "$log" | tail -1)
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    printf 'FAIL %-24s %4d s  %s\n' "$name" "$seconds" "$(grep -m1 'ERROR\|rror' "$log")"
  else
    printf 'pass %-24s %4d s\n' "$name" "$seconds"
  fi
done
printf 'poppy bench: %d runs, %d failed\n' "${#runs[@]}" "$failed"
[ $failed -eq 0 ]
