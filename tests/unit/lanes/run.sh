#!/usr/bin/env bash
# Lane array unit test at each lane count (default 2 to 6)
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANES_BUILD_DIR:-${TMPDIR:-/tmp}/khojak-unit-lanes}
seed=${SEED:-1}
counts=${*:-2 3 4 5 6}

design=(
    rtl/pcg_clock_gate.v
    tb/models/ICGx1_ASAP7_75t_R.v
    rtl/fp32_mul.v
    rtl/fp32_add.v
    rtl/pcg_delay_line.v
    rtl/pcg_lane_packer.v
    rtl/pcg_lane_assembler.v
    rtl/pcg_reduction_tree.v
    rtl/pcg_lane_array.v
)
bench=(
    tests/unit/lanes/lanes_tb.sv
    tests/unit/lanes/reference.cpp
    tests/unit/fp32/golden.cpp
)

design_paths=()
bench_paths=()
for source in "${design[@]}" "${bench[@]}" tests/unit/lanes/lint.vlt tests/unit/fp32/golden.h; do
    if [ ! -f "$root/$source" ]; then
        echo "missing $source"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
for source in "${design[@]}"; do
    design_paths+=("$root/$source")
done
for source in "${bench[@]}"; do
    bench_paths+=("$root/$source")
done

# IEEE double arithmetic in the golden model, never x87 or fast math
cxx_flags="-O2 -msse2 -mfpmath=sse -ffp-contract=off -fno-fast-math -std=c++17 -I$root/tests/unit/fp32"

passed=0
failed=0
for lanes in $counts; do
    dir=$build/lanes$lanes
    rm -rf "$dir"
    mkdir -p "$dir"

    # Bits left unread at some lane counts are expected
    if ! verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module pcg_lane_array -GLANES="$lanes" \
            "$root/tests/unit/lanes/lint.vlt" "${design_paths[@]}" > "$dir/lint.log" 2>&1; then
        echo "LANES $lanes: lint failed, see $dir/lint.log"
        failed=$((failed + 1))
        continue
    fi

    if ! verilator --binary --timing -j 4 -Wno-fatal --top-module lanes_tb -GLANES="$lanes" \
            -CFLAGS "$cxx_flags" -Mdir "$dir" -o lanes_tb "${design_paths[@]}" "${bench_paths[@]}" \
            > "$dir/build.log" 2>&1; then
        echo "LANES $lanes: build failed, see $dir/build.log"
        failed=$((failed + 1))
        continue
    fi

    "$dir/lanes_tb" +seed="$seed" > "$dir/run.log" 2>&1
    status=$?
    grep -E "^(burst|jobs|latency|ERROR)" "$dir/run.log" | head -8 | sed "s/^/LANES $lanes: /"
    if [ $status -eq 0 ] && grep -qx "PASS lanes LANES=$lanes" "$dir/run.log"; then
        echo "LANES $lanes: PASS"
        passed=$((passed + 1))
    else
        echo "LANES $lanes: FAIL (exit $status), see $dir/run.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
