#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every scenario once
# usage: tb/run_bench.sh [BUILD_DIR [PLUSARG...]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-${TMPDIR:-/tmp}/khojak-bench}")
shift || true
extra=("$@")

runs=(
    "+test=workload"
    "+test=two_windows"
    "+test=pipeline_edges"
    "+test=alternating"
    "+test=stop_rules"
    "+test=bad_packets"
    "+test=window_checks"
    "+test=backpressure +seed=1"
    "+test=reset_load"
    "+test=reset_solve"
    "+test=reset_output"
    "+test=random_traffic +seed=2"
)

case "$build" in
    "$root"|"$root"/*) echo "build folder must lie outside the repository" >&2; exit 2 ;;
esac
mkdir -p "$build"
cd "$root"

# build
if ! verilator --binary --timing -j 4 -Wno-fatal \
        --top-module khojak_pcg_tb -Mdir "$build/obj" -o khojak_pcg_tb \
        -y rtl -y tb/models +libext+.v+.sv \
        tb/khojak_pcg_tb.sv > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
fi

# runs
failed=0
total=0
for args in "${runs[@]}"; do
    name=${args%% *}
    name=${name#+test=}
    log="$build/$name.log"
    start=$(date +%s.%N)
    status=0
    # shellcheck disable=SC2086
    "$build/obj/khojak_pcg_tb" $args "${extra[@]}" +period_ns=0.851 > "$log" 2>&1 || status=$?
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)

    # the simulator's own closing lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1 || true)
    verdict=pass
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        verdict=FAIL
        failed=1
    fi
    printf '%-30s %4s %7.2f s  %s\n' "$args" "$verdict" "$seconds" "$last"
done
printf 'total run time %.2f s\n' "$total"
exit $failed
