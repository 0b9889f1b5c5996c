#!/usr/bin/env bash
# Conditions and figures of the three power windows, for the hand-off views
# usage: scripts/power_conditions.sh POWER_DIR "TYPICAL_LIBRARIES"
set -Eeuo pipefail

fail() {
    echo "FAIL power-conditions: $*" >&2
    exit 1
}

[ $# -eq 2 ] || { echo "usage: $0 POWER_DIR \"TYPICAL_LIBRARIES\"" >&2; exit 2; }
power=$1
read -ra libraries <<< "$2"
[ ${#libraries[@]} -gt 0 ] || fail "no typical library named"

# Supply and temperature of the typical libraries
read_library() {
    case "$1" in
        *.gz) zcat "$1" ;;
        *) cat "$1" ;;
    esac
}
volts=$(read_library "${libraries[0]}" | sed -n 's/^ *nom_voltage *: *\([0-9.]*\).*/\1/p' | head -n 1)
celsius=$(read_library "${libraries[0]}" | sed -n 's/^ *nom_temperature *: *\([-0-9.]*\).*/\1/p' | head -n 1)
[ -n "$volts" ] && [ -n "$celsius" ] || fail "no nominal voltage or temperature in ${libraries[0]}"

wires=$(sed -n 's/^wires //p' "$power/power_full.log")
[ -n "$wires" ] || fail "no wires line in $power/power_full.log"
period=$(sed -n 's/^clock \([0-9.]*\) ps, .*/\1/p' "$power/power_full.log")
[ -n "$period" ] || fail "no clock line in $power/power_full.log"
gigahertz=$(awk -v ps="$period" 'BEGIN { printf "%.4g", 1000 / ps }')
period=$(awk -v ps="$period" 'BEGIN { printf "%g", ps }')

cat <<EOF
Standard-cell power of khojak_pcg in three windows of the workload run, at $gigahertz GHz

The power was computed at the typical corner (TT libraries, $volts V, $celsius C) with
the clock at $period ps ($gigahertz GHz), from $wires.
The activity of each window comes from a zero-delay simulation of the final netlist at
the same clock. The windows are bounded by clock edges of the workload, so they hold the
same cycles at every clock. The memories are left out of the standard-cell figures.
Their power comes from their typical views and is an estimate.

Power in mW:

window   cycles   length (ns)   standard cells   sequential   combinational   clock   memories   nets with activity (%)
EOF

for window in full loading idle; do
    activity=$power/saif/$window.activity
    log=$power/power_$window.log
    [ -s "$activity" ] || fail "no activity at $activity"
    read -r word duration unit < "$activity"
    [ "$word" = duration ] && [ "$unit" = 1ps ] || fail "$activity has no duration line in ps"
    toggles=$(awk '$1 == "clk" { print $3; exit }' "$activity")
    [ -n "$toggles" ] || fail "no clk line in $activity"
    line=$(grep "^window $window " "$log") || fail "no figures in $log"
    read -r _ _ standard _ macro _ sequential combinational clock share <<< "$line"
    awk -v window="$window" -v cycles=$((toggles / 2)) -v span="$duration" -v standard="$standard" \
        -v sequential="$sequential" -v combinational="$combinational" -v clock="$clock" \
        -v macro="$macro" -v share="$share" 'BEGIN {
            printf "%-8s %6d   %11.1f   %14.3f   %10.3f   %13.3f   %5.3f   %8.3f   %22.2f\n",
                window, cycles, span / 1000, standard * 1e3, sequential * 1e3, combinational * 1e3,
                clock * 1e3, macro * 1e3, share
        }'
done

cat <<EOF

WINDOW.activity has a line "duration N 1ps", then one line a net with its name, the time
it was high and its number of toggles. power_WINDOW.json is the power report of the
window in watts, by group (sequential, combinational, clock, macro, pad and total).
EOF
