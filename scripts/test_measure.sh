#!/usr/bin/env bash
# The measurement scripts on the placed design and on inputs that must fail them
# usage: scripts/test_measure.sh PLACED_DEF PLACED_SDC WORK_DIR (settings as scripts/measure.mk passes them)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -ne 3 ]; then
    echo "usage: $0 PLACED_DEF PLACED_SDC WORK_DIR" >&2
    exit 2
fi
def=$(realpath -m "$1")
sdc=$(realpath -m "$2")
work=$(realpath -m "$3")
case "$work" in
    "$root"|"$root"/*) echo "the work folder must lie outside the repository" >&2; exit 2 ;;
esac
[ -r "$def" ] || { echo "no placed design at $def" >&2; exit 1; }
mkdir -p "$work"
cd "$root"
threads=${MEASURE_THREADS:-3}

passed=0
failed=0

report() {
    local result=$1 name=$2 detail=$3
    if [ "$result" = ok ]; then
        passed=$((passed + 1))
        printf 'ok    %-26s %s\n' "$name" "$detail"
    else
        failed=$((failed + 1))
        printf 'WRONG %-26s %s (log %s)\n' "$name" "$detail" "$work/$name.log"
    fi
}

# The command must print a verdict line of the kind expected, with the reason given, and
# exit to match it
expect() {
    local verdict=$1 name=$2 reason=$3
    shift 3
    local status=0
    "$@" > "$work/$name.log" 2>&1 || status=$?
    local line
    line=$(grep -E '^(PASS|FAIL) ' "$work/$name.log" | tail -n 1)
    local exit_matches=0
    if [ "$verdict" = PASS ]; then
        [ $status -eq 0 ] && exit_matches=1
    else
        [ $status -ne 0 ] && exit_matches=1
    fi
    if [ "${line%% *}" = "$verdict" ] && [[ $line == *"$reason"* ]] && [ $exit_matches -eq 1 ]; then
        report ok "$name" "$line"
    else
        report wrong "$name" "expected $verdict with '$reason', exit $status: ${line:-no verdict}"
    fi
}

# The command must exit non-zero and say why
expect_error() {
    local name=$1 pattern=$2
    shift 2
    local status=0
    "$@" > "$work/$name.log" 2>&1 || status=$?
    if [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
        report ok "$name" "exit $status: $(grep -m 1 -- "$pattern" "$work/$name.log")"
    else
        report wrong "$name" "expected an error with '$pattern', exit $status"
    fi
}

measure() {
    local script=$1
    shift
    env "$@" openroad -exit -no_init -threads "$threads" "scripts/$script.tcl"
}

# Bad layouts from the placed one: every logic cell made SLVT, and the clock gates taken
# out with their pins
awk '
    /^COMPONENTS / { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && $3 !~ /^(TAPCELL|FILLER|DECAP)/ { sub(/_ASAP7_75t_(R|L)$/, "_ASAP7_75t_SL", $3) }
    { print }' "$def" > "$work/all_slvt.def"
awk '
    FNR == NR {
        if ($1 == "-" && $3 ~ /^ICGx/) {
            gate[$2] = 1
            count++
        }
        next
    }
    /^COMPONENTS / { print "COMPONENTS", $2 - count, ";"; components = 1; next }
    /^END COMPONENTS/ { components = 0 }
    components && $1 == "-" && ($2 in gate) { next }
    /^(SPECIAL)?NETS / { nets = 1 }
    /^END (SPECIAL)?NETS/ { nets = 0 }
    nets && /\(/ {
        line = ""
        for (field = 1; field <= NF; field++) {
            if ($field == "(" && ($(field + 1) in gate) && $(field + 3) == ")") {
                field += 3
                continue
            }
            line = line (line == "" ? "" : " ") $field
        }
        print "    " line
        next
    }
    { print }' "$def" "$def" > "$work/no_gates.def"

# SLVT share
expect PASS slvt-placed "limit 28%" measure vt_share MEASURE_DESIGN="$def"
expect FAIL slvt-all-slvt "over the limit" measure vt_share MEASURE_DESIGN="$work/all_slvt.def"
expect FAIL slvt-missing-def "no design at" measure vt_share MEASURE_DESIGN="$work/missing.def"

# Clock gating
expect PASS gating-placed "target at least 90%" measure gating_share MEASURE_DESIGN="$def"
expect FAIL gating-no-gates "under the target" measure gating_share MEASURE_DESIGN="$work/no_gates.def"

# Insertion delay: before the clock tree there is none to measure
expect FAIL insertion-no-tree "no clock tree" measure clock_insertion MEASURE_DESIGN="$def" MEASURE_SDC="$sdc"
expect FAIL insertion-missing-sdc "no constraints at" measure clock_insertion MEASURE_DESIGN="$def" MEASURE_SDC="$work/missing.sdc"
expect FAIL insertion-missing-fast-spef "no parasitics at $work/missing_fast.spef" measure clock_insertion \
    MEASURE_DESIGN="$def" MEASURE_SDC="$sdc" MEASURE_SPEF="$sdc" MEASURE_FAST_SPEF="$work/missing_fast.spef"

# SRAM clocks. The placed layout, whose gates hang on no tree yet, took four minutes to
# fail and is left to make memory-clocks-fails, which fails a routed layout.
expect FAIL memory-clocks-missing-sdc "no constraints at" measure memory_clocks MEASURE_DESIGN="$def" \
    MEASURE_SDC="$work/missing.sdc"

# Activity tables from small SAIF files of the harness's form
saif() {
    local file=$1 duration=$2
    shift 2
    {
        echo '// test'
        echo '(SAIFILE'
        echo '(SAIFVERSION "2.0")'
        echo '(DIRECTION "backward")'
        echo '(PROGRAM_NAME "Verilator")'
        echo '(DIVIDER / )'
        echo '(TIMESCALE 1ps)'
        echo "(DURATION $duration)"
        echo ' (INSTANCE TOP'
        echo '  (INSTANCE khojak_pcg_tb'
        echo '   (INSTANCE dut'
        echo '    (NET'
        local net
        for net in "$@"; do
            echo "     $net"
        done
        echo '    )'
        echo '   )'
        echo '  )'
        echo ' )'
        echo ')'
    } > "$work/$file"
}
saif good.start.saif 1000 '(clk (T0 1000) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 1))' \
    '(ld_data\[3\] (T0 1000) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))'
saif good.saif 5000 '(clk (T0 3000) (T1 2000) (TZ 0) (TX 0) (TB 0) (TC 9))' \
    '(ld_data\[3\] (T0 4000) (T1 1000) (TZ 0) (TX 0) (TB 0) (TC 2))'
saif high.start.saif 1000 '(clk (T0 500) (T1 500) (TZ 0) (TX 0) (TB 0) (TC 1))' \
    '(ld_data\[3\] (T0 1000) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))'
saif unknown.saif 5000 '(clk (T0 3000) (T1 2000) (TZ 0) (TX 0) (TB 0) (TC 9))' \
    '(ld_data\[3\] (T0 4000) (T1 1000) (TZ 0) (TX 500) (TB 0) (TC 2))'
status=0
python3 scripts/saif_window.py "$work/good.saif" "$work/good.start.saif" "$work/good.activity" \
    > "$work/saif-good.log" 2>&1 || status=$?
if [ $status -eq 0 ] && [ "$(cat "$work/good.activity")" = $'duration 4000 1ps\nclk 2000 8\nld_data[3] 1000 2' ]; then
    report ok saif-good "$(cat "$work/saif-good.log")"
else
    report wrong saif-good "exit $status, table $(tr '\n' '|' < "$work/good.activity" 2>/dev/null)"
fi
expect_error saif-high-at-opening "high time at the opening" \
    python3 scripts/saif_window.py "$work/good.saif" "$work/high.start.saif" "$work/high.activity"
expect_error saif-unknown-state "unparsed line" \
    python3 scripts/saif_window.py "$work/unknown.saif" "$work/good.start.saif" "$work/unknown.activity"
expect_error saif-missing-file "saif_window:" \
    python3 scripts/saif_window.py "$work/missing.saif" "$work/good.start.saif" "$work/missing.activity"

# Power constraints of each grade, as make measure-power writes them
for grade in 1175 1250; do
    printf 'source %s\n' "$root/constraints/grade_$grade.sdc" "$root/constraints/func_clock.sdc" \
        "$root/constraints/func_boundary.sdc" > "$work/grade_$grade.sdc"
done

# Activity folders: two windows only, every window at 1,000 ps, every window at 800 ps, and
# one window shorter than at 800 ps
mkdir -p "$work/windows" "$work/clock_1000" "$work/clock_800" "$work/short_idle"
printf 'duration 8000 1ps\nclk 4000 20\nld_data[3] 1000 2\n' > "$work/clock_800.activity"
for window in full loading idle; do
    cp "$work/good.activity" "$work/clock_1000/$window.activity"
    cp "$work/clock_800.activity" "$work/clock_800/$window.activity"
    cp "$work/clock_800.activity" "$work/short_idle/$window.activity"
done
cp "$work/good.activity" "$work/short_idle/idle.activity"
cp "$work/good.activity" "$work/windows/full.activity"
cp "$work/good.activity" "$work/windows/loading.activity"

# Power: a missing design, window or table, an unknown grade, constraints at the other grade,
# activity at another clock, and activity at the right clock, which passes the clock checks
# and stops at the nets that the made-up tables leave out
expect FAIL power-missing-design "no design at" \
    scripts/power_windows.sh "$work/missing.def" "$work/grade_1250.sdc" "$work/power" 1250
expect FAIL power-missing-window "no idle window" env POWER_ACTIVITY_DIR="$work/windows" \
    scripts/power_windows.sh "$def" "$work/grade_1250.sdc" "$work/power" 1250
expect_error power-missing-table "no activity table" \
    measure power_report POWER_WINDOW=idle POWER_ACTIVITY="$work/windows/idle.activity" \
    POWER_REPORT="$work/idle.json" POWER_PERIOD_PS=800 MEASURE_DESIGN="$def" MEASURE_SDC="$sdc"
expect FAIL power-unknown-grade "no speed grade 1300" \
    scripts/power_windows.sh "$def" "$work/grade_1250.sdc" "$work/power" 1300
expect FAIL power-clock-not-grade "clock period of 851.0 ps is more than 1% from the bench's 800.0 ps" \
    scripts/power_windows.sh "$def" "$work/grade_1175.sdc" "$work/power" 1250
expect_error power-activity-clock "activity has a clock period of 1000.0 ps, not the constraints' 800.0 ps" \
    env POWER_ACTIVITY_DIR="$work/clock_1000" scripts/power_windows.sh "$def" "$work/grade_1250.sdc" "$work/power" 1250
expect_error power-activity-at-grade "of the driven nets have activity" \
    env POWER_ACTIVITY_DIR="$work/clock_800" scripts/power_windows.sh "$def" "$work/grade_1250.sdc" "$work/power" 1250

# The windows of two grades must hold the same cycles
expect PASS power-cycles-same "the same cycles" scripts/power_cycles.sh "$work/clock_800" "$work/clock_800"
expect FAIL power-cycles-differ "the idle window holds 10 cycles" \
    scripts/power_cycles.sh "$work/clock_800" "$work/short_idle"

echo "measure tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
