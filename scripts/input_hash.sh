#!/usr/bin/env bash
# Content stamp for make
#
# Writes the checksums of the given files and of the given environment settings
# to STAMP, and touches STAMP only when they changed, so that make redoes a stage
# when the content of its inputs changes and never because of a date alone.
set -euo pipefail

stamp="$1"
shift

mkdir -p "$(dirname "$stamp")"
scratch="$stamp.new"

# Hash each input
: > "$scratch"
for item in "$@"; do
    case "$item" in
        *=*)
            echo "setting $item" >> "$scratch"
            ;;
        *)
            if [ ! -f "$item" ]; then
                echo "input_hash: missing input $item" >&2
                rm -f "$scratch"
                exit 1
            fi
            sha256sum "$item" >> "$scratch"
            ;;
    esac
done

# Replace the stamp only on a change
if [ -f "$stamp" ] && cmp -s "$scratch" "$stamp"; then
    rm -f "$scratch"
else
    mv "$scratch" "$stamp"
    echo "input_hash: $(basename "$stamp") changed"
fi
