#!/usr/bin/env bash
# Test entry point: every step runs, each prints its result, the summary closes the run
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}
logs=$build/tests
mkdir -p "$logs"

passed=0
failed=0
failures=()

report() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf 'PASS  %-18s %4d s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-18s %4d s  (log %s)\n' "$name" "$seconds" "$logs/$name.log"
        tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    local started=$SECONDS
    local status=0
    "$@" > "$logs/$name.log" 2>&1 || status=$?
    report "$name" "$status" $((SECONDS - started))
}

# Steps that share no files run side by side, and each reports once all of them have
# ended. A step that leaves no status line failed.
side_by_side=()

background() {
    local name=$1
    shift
    rm -f "$logs/$name.status"
    (
        started=$SECONDS
        status=0
        "$@" > "$logs/$name.log" 2>&1 || status=$?
        echo "$status $((SECONDS - started))" > "$logs/$name.status"
    ) &
    side_by_side+=("$name")
}

collect() {
    wait
    local name status seconds
    for name in "${side_by_side[@]}"; do
        if [ -f "$logs/$name.status" ] && read -r status seconds < "$logs/$name.status"; then
            report "$name" "$status" "$seconds"
        else
            echo "no status line" >> "$logs/$name.log"
            report "$name" 1 0
        fi
    done
    side_by_side=()
}

# Sources and documents
step design-json python3 scripts/make_design_json.py --check
step model python3 -m pytest -q model

# Unit benches
background unit-fp32 make -C tests/unit/fp32 BUILD_DIR="$root/$build/unit/fp32" MUL_COUNT=2000000 ADD_COUNT=2000000 DIV_COUNT=1000000
background unit-lanes env LANES_BUILD_DIR="$root/$build/unit/lanes" bash tests/unit/lanes/run.sh
background unit-ports make -C tests/unit/ports BUILD_DIR="$root/$build/unit/ports"
collect

# Own checks on the RTL: a run at two lanes, the cases outside the bench's scenarios, the
# four-state reset check and the landmark pass
outside=$(mktemp -d "${TMPDIR:-/tmp}/khojak-tests.XXXXXX")
background bench-lanes2 bash tests/run_bench_lanes.sh 2 "$outside/lanes2"
background bench-cases bash tests/run_bench_cases.sh "$outside/cases" tol_zero_floor tol_zero_drawn delta_floor
background four-state bash tools/four_state.sh "$outside/four_state"
background pass-cycles bash tests/pass_cycles/run.sh "$outside/pass_cycles"
background assertions bash tests/assertions/run.sh "$outside/assertions"
collect

# Sign-off on the RTL: lock, design, bench, coverage and mutants at 851 ps, and the 1.25 GHz
# grade's lock, design and bench at 800 ps
step signoff-function signoff run signoff/khojak_pcg.toml --only lock,design,bench,coverage,mutants -j 8 --out "$build/signoff/function"
step signoff-function-1250 signoff run signoff/khojak_pcg_1250.toml --only lock,design,bench -j 8 --out "$build/signoff/function_1250"

# The project's own flow checks and the judge of the ECO's negative equivalence test, on
# made-up reports
step flow-checks bash tests/checks/run.sh
step stale-judge bash tools/equivalence_stale_test.sh

# Layout at full size through placement, closed at 800 ps
step tools make tool-check
step place make place
step place-slack python3 scripts/check_stage_slack.py place "$build/khojak_pcg/place/reports/asap7/khojak_pcg/base/3_detailed_place.rpt" signoff/pending
step floorplan-check make check-floorplan
background measure-checks make measure-test MEASURE_DIR="$outside/measure"
background signoff-early signoff run signoff/khojak_pcg.toml --early "$build/khojak_pcg/place/khojak_pcg.def" -j 4 --out "$build/signoff/early"
background signoff-early-1250 signoff run signoff/khojak_pcg_1250.toml --early "$build/khojak_pcg/place/khojak_pcg.def" -j 4 --out "$build/signoff/early_1250"
collect

# Clock tree, routing, the timing ECO, the final report and the GDS, then the floorplan
# check with the spares on the final layout and on a copy without one cluster
step route make gds
stages=$build/khojak_pcg
step route-drc python3 scripts/check_route_drc.py "$stages/route/logs/asap7/khojak_pcg/base/5_2_route.log" \
    "$stages/route/reports/asap7/khojak_pcg/base/5_route_drc.rpt" signoff/pending
step eco-slack python3 scripts/check_stage_slack.py eco "$stages/eco/logs/asap7/khojak_pcg/base/5_4_eco.log" signoff/pending --hold
step final-slack python3 scripts/check_stage_slack.py final "$stages/final/reports/asap7/khojak_pcg/base/6_finish.rpt" signoff/pending
step floorplan-final make check-floorplan CHECK_DEF="$stages/final/khojak_pcg.def"
step floorplan-fails make check-floorplan-fails
background memory-clocks-fails make memory-clocks-fails MEASURE_DIR="$outside/measure"
step mapping-fails make metal-mapping-fails
step partly-connected make metal-check-floorplan-fails
step scan-shift bash tools/scan_shift.sh "$stages/final/khojak_pcg.v" "$stages/final/khojak_pcg.scan" "$outside/scan"
step equivalence make equivalence-final
step equivalence-fails make equivalence-mutant

step views make views
step compare-abstract make compare-abstract
background check-views make check-views

# Own measurements on the delivered layout (power runs in make signoff)
background clock-gating make measure-gating MEASURE_DIR="$outside/measure"
background slvt-share make measure-vt MEASURE_DIR="$outside/measure"
background insertion make measure-insertion MEASURE_DIR="$outside/measure"
background memory-clocks make memory-clocks MEASURE_DIR="$outside/measure"
collect

echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
