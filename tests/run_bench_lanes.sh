#!/usr/bin/env bash
# Top-level bench at another lane count: workload, pipeline_edges and alternating
# usage: tests/run_bench_lanes.sh LANES [BUILD_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
lanes=${1:?usage: tests/run_bench_lanes.sh LANES [BUILD_DIR]}
given=${2:-${TMPDIR:-/tmp}/khojak-bench-lanes$lanes}
build=$(realpath -m "$given")

case "$lanes" in
    2|3|4|5|6) ;;
    *) echo "LANES must be 2 to 6, not $lanes" >&2; exit 2 ;;
esac
# The checkout's build folder can be a link out of it, so the path as given is
# refused too
for path in "$build" "$(realpath -m -s "$given")"; do
    case "$path" in
        "$root"|"$root"/*) echo "build folder must lie outside the repository" >&2; exit 2 ;;
    esac
done
mkdir -p "$build"
cd "$root"

# The simulator's -G reaches only the top module, so a copy of the bench in the
# build folder takes LANES as its own parameter and hands it to the DUT.
bench=$build/khojak_pcg_tb.sv
sed -e 's/^module khojak_pcg_tb;$/module khojak_pcg_tb #(parameter LANES = 6);/' \
    -e 's/^    khojak_pcg dut ($/    khojak_pcg #(.LANES(LANES)) dut (/' \
    tb/khojak_pcg_tb.sv > "$bench"
if [ "$(grep -c -e '^module khojak_pcg_tb #(parameter LANES = 6);$' -e '^    khojak_pcg #(.LANES(LANES)) dut ($' "$bench")" -ne 2 ]; then
    echo "could not pass LANES to the DUT in the bench copy $bench" >&2
    exit 1
fi

# build
if ! verilator --binary --timing -j 4 -Wno-fatal \
        --top-module khojak_pcg_tb -GLANES="$lanes" -Mdir "$build/obj" -o khojak_pcg_tb \
        -y rtl -y tb/models +libext+.v+.sv \
        "$bench" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "build at LANES $lanes failed, see $build/build.log"
    exit 1
fi

# runs
failed=0
for name in workload pipeline_edges alternating; do
    log=$build/$name.log
    status=0
    "$build/obj/khojak_pcg_tb" "+test=$name" +period_ns=0.851 > "$log" 2>&1 || status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1 || true)
    verdict=pass
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        verdict=FAIL
        failed=1
    fi
    if [ "$verdict" = pass ] && [ "$name" = workload ] && ! grep -qx "FIGURE lanes $lanes" "$log"; then
        echo "the status beat of $name does not report $lanes lanes"
        verdict=FAIL
        failed=1
    fi
    printf 'LANES %s %-16s %4s  %s\n' "$lanes" "$name" "$verdict" "$last"
    grep '^FIGURE ' "$log" || true
done
exit $failed
