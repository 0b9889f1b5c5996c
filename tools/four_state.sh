#!/usr/bin/env bash
# Four-state reset check of khojak_pcg in poppy, from X registers and X memories
# usage: tools/four_state.sh [BUILD_DIR [RTL_DIR [SEED]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-${TMPDIR:-/tmp}/khojak-four-state}")
rtl=$(realpath -m "${2:-$root/rtl}")
seed=${3:-1}

case "$build" in
    "$root"|"$root"/*) echo "build folder must lie outside the repository" >&2; exit 2 ;;
esac
if ! command -v poppy > /dev/null; then
    echo "poppy is not on PATH" >&2
    exit 1
fi
mkdir -p "$build/models"
cd "$root"

# The bench's memory models start at zero. These copies start at X, as the
# macros do at power-on, so that no read of an unwritten word can pass.
for model in tb/models/fakeram*.v; do
    copy=$build/models/$(basename "$model")
    sed -E "s/^( +(memory\[index\]|rd_out) = \{[0-9]+\{1')b0\}\};$/\1bx}};/" "$model" > "$copy"
    if grep -q "1'b0" "$copy" || [ "$(grep -c "1'bx" "$copy")" -ne 2 ]; then
        echo "could not make $model start at X" >&2
        exit 1
    fi
done

files=$build/files.f
: > "$files"
while read -r entry; do
    entry=${entry%%#*}
    entry=${entry%%//*}
    [ -n "${entry// /}" ] || continue
    source=$rtl/$(basename "$entry")
    if [ ! -f "$source" ]; then
        echo "$source from rtl/files.f is missing" >&2
        exit 1
    fi
    echo "$source" >> "$files"
done < rtl/files.f
{
    echo "$root/tb/models/ICGx1_ASAP7_75t_R.v"
    ls "$build"/models/fakeram*.v
    echo "$root/tests/four_state/four_state_tb.sv"
} >> "$files"

log=$build/four_state.log
status=0
poppy sim -f "$files" --top four_state_tb --seed "$seed" "+cases=$root/tests/cases" > "$log" 2>&1 || status=$?
grep -e 'FOUR STATE' -e 'cycles checked' "$log" || true
if [ "$status" -ne 0 ] || ! grep -qx 'FOUR STATE PASS' "$log" || grep -q 'FOUR STATE FAIL' "$log"; then
    echo "four-state check failed (exit $status), see $log"
    exit 1
fi
echo "four-state check passed, log $log"
