#!/usr/bin/env bash
# Protocol model checks

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model/murphi}
threads=2
limit_seconds=300

# Check the tools first
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found (Debian package rumur gives rumur)"
        exit 1
    fi
done
mkdir -p "$out"

# Build one configuration of a model and run it.
# Arguments: model, configuration name, then NAME=VALUE for each constant to set.
check() {
    local model=$1
    local name=$2
    shift 2
    local source="$out/$name.m"
    cp "$here/$model.m" "$source"
    for setting in "$@"; do
        local key=${setting%%=*}
        local value=${setting#*=}
        if ! grep -q "^  $key: " "$source"; then
            echo "FAIL: $name: constant $key not found in $model.m"
            exit 1
        fi
        sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
    done

    echo "== $name: generating the verifier"
    rumur --threads "$threads" --colour off --output "$out/$name.c" "$source"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    echo "== $name: checking"
    local start=$SECONDS
    local status=0
    timeout "$limit_seconds" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    local elapsed=$((SECONDS - start))
    local states
    states=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ "$status" -eq 124 ]; then
        echo "FAIL: $name: over $limit_seconds s"
        exit 1
    fi
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
        echo "FAIL: $name: see $out/$name.log"
        sed -n '/error trace for the error/,/End of the error trace/p' "$out/$name.log" | head -200
        exit 1
    fi
    echo "   pass: $states ($elapsed s)"
}

# Credit protocol, rows meeting at a column
check credit_protocol credit_2rows_1column ROWS=2 COLUMNS=1

# Credit protocol, columns meeting at a row
check credit_protocol credit_1row_2columns ROWS=1 COLUMNS=2 BUS_DEPTH=1

# Crosspoint pipeline at each read-ahead depth
for depth in 1 2 3; do
    check crosspoint_pipeline "pipeline_r$depth" READ_AHEAD=$depth
done

echo "MODELS PASS"
