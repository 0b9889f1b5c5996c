#!/usr/bin/env bash
# Top-level bench on named cases outside its fixed scenarios
# usage: [RTL_DIR=DIR] tests/run_bench_cases.sh BUILD_DIR CASE...
set -euo pipefail

usage="usage: [RTL_DIR=DIR] tests/run_bench_cases.sh BUILD_DIR CASE..."
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 2 ]; then
    echo "$usage" >&2
    exit 2
fi
given=$1
shift
build=$(realpath -m "$given")

# The checkout's build folder can be a link out of it, so the path as given is
# refused too
for path in "$build" "$(realpath -m -s "$given")"; do
    case "$path" in
        "$root"|"$root"/*) echo "build folder must lie outside the repository" >&2; exit 2 ;;
    esac
done

rtl=$(realpath -m "${RTL_DIR:-$root/rtl}")
if [ ! -f "$rtl/khojak_pcg.v" ]; then
    echo "no khojak_pcg.v in $rtl" >&2
    exit 2
fi
mkdir -p "$build"
cd "$root"

# The copy of the bench gets one more scenario, +test=case, which runs the case
# named by +case= through the bench's own run_case.
bench=$build/khojak_pcg_tb.sv
sed -e '/^        end else if (test_name == "random_traffic") begin$/i\
        end else if (test_name == "case") begin : named_case\
            string name;\
            if (!$value$plusargs("case=%s", name))\
                fail("no +case= given");\
            run_case(name);' \
    tb/khojak_pcg_tb.sv > "$bench"
if [ "$(grep -c -e '^        end else if (test_name == "case") begin : named_case$' \
                -e '^            run_case(name);$' "$bench")" -ne 2 ]; then
    echo "could not add the case scenario to the bench copy $bench" >&2
    exit 1
fi

# build
if ! verilator --binary --timing -j 4 -Wno-fatal \
        --top-module khojak_pcg_tb -Mdir "$build/obj" -o khojak_pcg_tb \
        -y "$rtl" -y tb/models +libext+.v+.sv \
        "$bench" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
fi

# runs
failed=0
for name in "$@"; do
    log=$build/$name.log
    start=$(date +%s.%N)
    status=0
    "$build/obj/khojak_pcg_tb" +test=case "+case=$name" "+cases=$root/tests/cases" +period_ns=0.851 \
        > "$log" 2>&1 || status=$?
    end=$(date +%s.%N)

    # the simulator's own closing lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1 || true)
    verdict=pass
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        verdict=FAIL
        failed=1
    fi
    printf '%-24s %4s %7.2f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" "$last"
done
exit $failed
