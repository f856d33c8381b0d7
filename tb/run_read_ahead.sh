#!/bin/bash
# Testbench at every read-ahead depth
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build_root=${BENCH_BUILD_ROOT:-$root/build/bench_read_ahead}
failed=0

for depth in 1 2 3; do
  echo "read-ahead $depth: building and running workload, contention and random"
  if ! BENCH_BUILD="$build_root/depth$depth" BENCH_DEFINES="+define+XBAR_READ_AHEAD=$depth" \
      "$root/tb/run_bench.sh" "+test=workload" "+test=contention +seed=5" "+test=random +seed=1"; then
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "read-ahead: $failed of 3 depths failed"
  exit 1
fi
echo "read-ahead: full throughput at depths 1, 2 and 3"
