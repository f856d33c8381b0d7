#!/usr/bin/env bash
# Integration checks
set -euo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0

step() {
    local name="$1"
    shift
    echo "ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
    fi
}

# Function checks of both levels
for level in column_pair xbar_tile; do
    step "sign-off function checks of $level" \
        signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        --out "build/signoff/ci_$level" -j "$threads"
done

# Unit testbenches of both levels and of two top modules
step "unit testbench of column_pair" bash tests/cases/run_column_pair_unit.sh
step "unit testbench of xbar_tile" bash tests/cases/run_xbar_top_unit.sh
step "unit testbenches of row_input and input_scheduler" bash tests/cases/run_module_units.sh

# Four-state reset run of the top: control outputs and every register word known after reset
step "four-state reset run of xbar_tile" make check-four-state

# Flow through global placement of the partition
step "placement of column_pair" make column_pair-place THREADS="$threads"
step "placed design check of column_pair" make check-placed-column_pair THREADS="$threads"
step "floorplan and scan check of column_pair" make check-floorplan-column_pair THREADS="$threads"
step "equivalence of the placed column_pair with the RTL" make place-equiv-column_pair THREADS="$threads"

# Early constraint checks of both levels
step "early sign-off of column_pair" \
    signoff run signoff/column_pair.toml --early build/column_pair/3_place.def \
    --out build/signoff/ci_early_column_pair -j "$threads"
step "synthesis of xbar_tile" make xbar_tile-synth THREADS="$threads"
step "early sign-off of xbar_tile" \
    signoff run signoff/xbar_tile.toml --early build/xbar_tile/synth/xbar_tile.v \
    --out build/signoff/ci_early_xbar_tile -j "$threads"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
