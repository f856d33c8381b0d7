#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 column_pair|xbar_tile NETLIST [NETLIST ...]" >&2
    exit 2
fi
level=$1
shift
netlists=("$@")

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_SHIFT_DIR:-$root/build/scan_shift/$level}

# Check the tools and inputs
for tool in iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "scan_shift_sim: $tool is not installed" >&2
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ]; then
    echo "scan_shift_sim: FLOW_HOME does not hold the asap7 platform" >&2
    exit 1
fi
for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
        echo "scan_shift_sim: no netlist $netlist" >&2
        exit 1
    fi
done
case $level in
    column_pair) define= ;;
    xbar_tile) define=-DSCAN_TOP_LEVEL ;;
    *) echo "scan_shift_sim: unknown level $level" >&2; exit 2 ;;
esac

# Generate cell models from the slow Liberty files of every Vt
mkdir -p "$work"
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
own_models=("$root"/model/cells/*.v)
excludes=()
for model in "${own_models[@]}"; do
    for name in $(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]*\).*/\1/p' "$model"); do
        excludes+=(--exclude "$name")
    done
done
echo "scan_shift_sim: generating cell models in $work"
python3 "$root/scripts/liberty_cell_models.py" -o "$work/cells.v" "${excludes[@]}" \
    "$liberty_dir"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{R,L,SL}VT_SS_nldm_2*.lib*

# Give physical-only cells empty modules
used=$(sed -n 's/^[[:space:]]*\([A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\)[[:space:]].*/\1/p' "${netlists[@]}" | sort -u)
: > "$work/physical.v"
for cell in $used; do
    if ! grep -q "^module $cell " "$work/cells.v" "${own_models[@]}"; then
        case $cell in
            TAPCELL*|FILLER*|DECAP*) echo "module $cell (); endmodule" >> "$work/physical.v" ;;
            *) echo "scan_shift_sim: no model for $cell" >&2; exit 1 ;;
        esac
    fi
done

# Count the scan flops that the chains must hold
count_flops() {
    awk -v module="$1" -v pattern="$2" '
        $1 == "module" { name = $2; sub(/\(.*/, "", name) }
        name == module && $1 ~ pattern { count++ }
        END { print count + 0 }' "${netlists[@]}"
}
plain=$(awk '$1 ~ /^DFF[A-Z0-9]*x[0-9]*_ASAP7_75t_/ { count++ } END { print count + 0 }' "${netlists[@]}")
if [ "$plain" -ne 0 ]; then
    echo "scan_shift_sim: $plain flops in the netlists are not scan flops" >&2
    exit 1
fi
expected=$(count_flops "$level" '^SDF[HL]x[0-9]_ASAP7_75t_')
if [ "$level" = xbar_tile ]; then
    pairs=$(count_flops xbar_tile '^column_pair$')
    pair_flops=$(count_flops column_pair '^SDF[HL]x[0-9]_ASAP7_75t_')
    if [ "$pairs" -ne 4 ] || [ "$pair_flops" -eq 0 ]; then
        echo "scan_shift_sim: expected four column_pair netlists with flops, found $pairs holding $pair_flops each" >&2
        exit 1
    fi
    expected=$((expected + pairs * pair_flops))
fi
echo "scan_shift_sim: $expected scan flops in $level"

# Compile and run the testbench
sources=("${netlists[@]}" "$work/cells.v" "$work/physical.v" "${own_models[@]}")
if compgen -G "$root/model/sram/*.v" >/dev/null; then
    sources+=("$root"/model/sram/*.v)
fi
echo "scan_shift_sim: compiling ${#netlists[@]} netlists"
rm -f "$work/scan_shift.vvp"
iverilog -g2005 $define -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$root/tests/cases/scan_shift_tb.v" "${sources[@]}" 2>&1 | grep -v "timescale" || true
if [ ! -s "$work/scan_shift.vvp" ]; then
    echo "scan_shift_sim: compilation failed" >&2
    exit 1
fi
rm -f "$work/scan_shift.log"
vvp -n "$work/scan_shift.vvp" | tee "$work/scan_shift.log"

# Compare the flops found by shifting with the netlist
measured=$(sed -n 's/^SCAN SHIFT PASS total_length=\([0-9]*\)$/\1/p' "$work/scan_shift.log")
if [ -z "$measured" ]; then
    echo "scan_shift_sim: FAIL, see $work/scan_shift.log"
    exit 1
fi
if [ "$measured" -ne "$expected" ]; then
    echo "scan_shift_sim: FAIL, the chains hold $measured flops of $expected"
    exit 1
fi
echo "scan_shift_sim: PASS, $measured flops on every chain of $level"
