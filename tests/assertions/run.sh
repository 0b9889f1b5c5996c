#!/usr/bin/env bash
# Design assertions seen to fire on faults written into a copy of the RTL
# usage: tests/assertions/run.sh BUILD_DIR
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ]; then
    echo "usage: tests/assertions/run.sh BUILD_DIR" >&2
    exit 2
fi
build=$(realpath -m "$1")

# The checkout's build folder can be a link out of it, so the path as given
# is refused too.
for path in "$build" "$(realpath -m -s "$1")"; do
    case "$path" in
        "$root"|"$root"/*) echo "build folder must lie outside the repository" >&2; exit 2 ;;
    esac
done
mkdir -p "$build"
cd "$root"

verdict_fail() {
    echo "assertions: FAIL $1"
    exit 1
}

# Each fault is one line of the RTL, changed in a copy. The run must stop on
# the named assertion, found by its text, and on no other.
caught=0
faults=0
expect_assertion() {
    local name=$1 file=$2 original=$3 faulty=$4 assertion=$5 run=$6
    local copy=$build/$name
    faults=$((faults + 1))
    rm -rf "$copy"
    mkdir -p "$copy"
    cp rtl/*.v "$copy/"

    if [ "$(grep -cF -- "$original" "$copy/$file")" -ne 1 ]; then
        verdict_fail "$name: the line to change is not once in rtl/$file"
    fi
    local line
    line=$(grep -nF -- "$assertion" "rtl/$file" | cut -d: -f1)
    if [ "$(echo "$line" | wc -w)" -ne 1 ]; then
        verdict_fail "$name: the assertion is not once in rtl/$file"
    fi
    ORIGINAL=$original FAULTY=$faulty perl -pi -e 's/\Q$ENV{ORIGINAL}\E/$ENV{FAULTY}/' "$copy/$file"
    if cmp -s "rtl/$file" "$copy/$file"; then
        verdict_fail "$name: the copy of rtl/$file is unchanged"
    fi

    # Unoptimized C++ halves the build, and each run stops early at its assertion.
    if ! verilator --binary --timing -j 4 -Wno-fatal \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            --top-module khojak_pcg_tb -Mdir "$copy/obj" -o khojak_pcg_tb \
            -y "$copy" -y tb/models +libext+.v+.sv \
            tb/khojak_pcg_tb.sv > "$copy/build.log" 2>&1; then
        tail -n 20 "$copy/build.log"
        verdict_fail "$name: build failed, see $copy/build.log"
    fi

    local log=$copy/$run.log status=0
    "$copy/obj/khojak_pcg_tb" "+test=$run" +period_ns=0.851 > "$log" 2>&1 || status=$?
    local first
    first=$(grep -m 1 'Assertion failed' "$log" || true)
    if [ "$status" -ne 0 ] && [[ "$first" == *"$file:$line: Assertion failed"* ]]; then
        echo "$name: $run stops at $file:$line as expected"
        caught=$((caught + 1))
    else
        echo "$name: $run was not stopped by $file:$line (exit $status, first: ${first:-none}), see $log"
    fi
}

expect_assertion divide_on_zero pcg_dot_divide.v \
    'wire alpha_start = pq_done & ~sum_top & ~sum_zero & ~sum[31];' \
    'wire alpha_start = pq_done & ~sum_top & ~sum[31];' \
    'assert property (@(posedge clk) rst || !divide_start || (~divide_b[31]' \
    stop_rules

expect_assertion single_writes_next pcg_landmark_buffer.v \
    'inverse_single <= row_tag[5];' \
    "inverse_single <= 1'b0;" \
    'assert property (@(posedge clk) rst || ((entry_load & ready) == 8'"'"'d0));' \
    pipeline_edges

expect_assertion stale_tolerance pcg_dot_divide.v \
    '.enable      ((tolerance != cfg_tol) | rst),' \
    '.enable      (rst),' \
    'assert property (@(posedge clk) rst || !solve_start || (tolerance' \
    pipeline_edges

expect_assertion clear_on_second_beat pcg_sequencer.v \
    'issue_entry = second_entry;' \
    "issue_entry = second_entry; wish_ready_clear[second_entry] = 1'b1;" \
    'assert property (@(posedge clk) rst || (wish_ready_clear == 8'"'"'d0)' \
    pipeline_edges

if [ "$caught" -ne "$faults" ]; then
    verdict_fail "only $caught of $faults faults stopped the bench at their assertion"
fi
echo "assertions: PASS all $faults faults stop the bench at their assertion"
