#!/usr/bin/env bash
# The power windows of each grade must hold the same clock cycles
# usage: scripts/power_cycles.sh ACTIVITY_DIR ACTIVITY_DIR...
set -Eeuo pipefail

fail() {
    echo "FAIL power-cycles: $*"
    exit 1
}

[ $# -ge 2 ] || { echo "usage: $0 ACTIVITY_DIR ACTIVITY_DIR..." >&2; exit 2; }

summary=()
for window in full loading idle; do
    first=""
    for folder in "$@"; do
        activity=$folder/$window.activity
        [ -s "$activity" ] || fail "no activity at $activity"
        toggles=$(awk '$1 == "clk" { print $3; exit }' "$activity")
        [[ $toggles =~ ^[0-9]+$ ]] && [ "$toggles" -gt 0 ] || fail "no clk line in $activity"
        cycles=$((toggles / 2))
        if [ -z "$first" ]; then
            first=$cycles
            first_folder=$folder
        elif [ "$cycles" -ne "$first" ]; then
            fail "the $window window holds $first cycles in $first_folder and $cycles in $folder"
        fi
    done
    summary+=("$window $first")
done

joined=$(printf '%s, ' "${summary[@]}")
echo "PASS power-cycles: the windows hold the same cycles in every folder (${joined%, })"
