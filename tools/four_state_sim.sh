#!/usr/bin/env bash
# Four-state reset simulation in poppy

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOUR_STATE_DIR:-$root/build/four_state}

if ! command -v poppy >/dev/null; then
    echo "four_state_sim: poppy is not installed" >&2
    exit 1
fi

# Take the RTL from the command line or from rtl/
if [ $# -gt 0 ]; then
    sources=("$@")
else
    sources=("$root"/rtl/*.v)
fi
sources+=("$root"/model/cells/*.v)
if compgen -G "$root/model/sram/*.v" >/dev/null; then
    sources+=("$root"/model/sram/*.v)
fi
for source in "${sources[@]}"; do
    if [ ! -s "$source" ]; then
        echo "four_state_sim: no source $source" >&2
        exit 1
    fi
done

# List the sources
mkdir -p "$work"
{
    echo "+incdir+$root/rtl"
    printf '%s\n' "${sources[@]}"
    echo "$root/tests/cases/four_state_tb.v"
} > "$work/sources.f"
echo "four_state_sim: ${#sources[@]} sources in $work/sources.f"

# Simulate from X, with no initial register values
status=0
poppy sim -f "$work/sources.f" --top four_state_tb --seed 1 --threads 2 \
    | tee "$work/four_state.log" || status=$?

if [ "$status" -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$work/four_state.log"; then
    echo "four_state_sim: FAIL (exit $status), see $work/four_state.log"
    exit 1
fi
echo "four_state_sim: PASS, no unknown control output after reset, and every register read known and as expected"
