#!/usr/bin/env bash
# Landmark-pass cycles and inverse jobs of the workload run, from a probe bound into the sequencer
# usage: tests/pass_cycles/run.sh BUILD_DIR
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ]; then
    echo "usage: tests/pass_cycles/run.sh BUILD_DIR" >&2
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
    echo "pass-cycles: FAIL $1"
    exit 1
}

# build
if ! verilator --binary --timing -j 4 -Wno-fatal \
        --top-module khojak_pcg_tb -Mdir "$build/obj" -o khojak_pcg_tb \
        -y rtl -y tb/models +libext+.v+.sv \
        tb/khojak_pcg_tb.sv tests/pass_cycles/pass_cycle_probe.sv > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    verdict_fail "build failed, see $build/build.log"
fi

# workload
log=$build/workload.log
status=0
"$build/obj/khojak_pcg_tb" +test=workload +period_ns=0.851 > "$log" 2>&1 || status=$?
grep -e '^pass probe: ' -e '^PASS PROBE FAIL' -e '^FIGURE pass_' -e '^FIGURE inverse_' "$log" || true
if grep -q '^PASS PROBE FAIL' "$log"; then
    verdict_fail "$(grep -m 1 '^PASS PROBE FAIL' "$log" | sed 's/^PASS PROBE FAIL //')"
fi
if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict_fail "workload run did not pass (exit $status), see $log"
fi

figure() {
    sed -n "s/^FIGURE $1 \([0-9][0-9]*\)\$/\1/p" "$log" | tail -n 1
}
pass_cycles=$(figure pass_cycles)
inverse_jobs=$(figure inverse_jobs)
pass_limit=$(figure pass_cycle_limit)
passes=$(sed -n 's/^pass probe: \([0-9][0-9]*\) full-window passes$/\1/p' "$log")
if [ -z "$pass_cycles" ] || [ -z "$inverse_jobs" ] || [ -z "$pass_limit" ] || [ -z "$passes" ]; then
    verdict_fail "the probe's figures are missing from $log"
fi
if [ "$passes" -lt 1 ]; then
    verdict_fail "the workload run had no full-window pass"
fi

# lowered limits
# 6,144 leaves the pass only its gather and scatter, and 383 is one job short
# of the packed inverse, so the design as it is must fail both.
caught=0
expect_fail() {
    local name=$1 plusarg=$2 pattern=$3
    local status=0
    "$build/obj/khojak_pcg_tb" +test=workload +period_ns=0.851 "$plusarg" > "$build/$name.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] && grep -q "^PASS PROBE FAIL .*$pattern" "$build/$name.log"; then
        echo "$plusarg fails as expected: $(grep -m 1 '^PASS PROBE FAIL' "$build/$name.log")"
        caught=$((caught + 1))
    else
        echo "$plusarg was not caught (exit $status), see $build/$name.log"
    fi
}
expect_fail low_pass_limit +pass_cycle_limit=6144 'cycles in the landmark pass, limit 6144$'
expect_fail low_inverse_limit +inverse_job_limit=383 'inverse jobs for 256 landmarks, limit 383$'
if [ "$caught" -ne 2 ]; then
    verdict_fail "only $caught of 2 lowered limits failed the run"
fi

echo "pass-cycles: PASS longest pass $pass_cycles cycles (limit $pass_limit), $inverse_jobs inverse jobs a pass, $passes full-window passes, both lowered limits caught"
