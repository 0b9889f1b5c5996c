#!/usr/bin/env bash
# tools/equivalence_stale.py on made-up reports beside a small reference: each must pass a
# good one and fail a bad one
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/khojak-stale.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

expect() {
    local want=$1 what=$2
    shift 2
    local status=0
    "$@" > "$work/out" 2>&1 || status=$?
    local got=pass
    [ "$status" -ne 0 ] && got=fail
    if [ "$got" = "$want" ]; then
        printf 'ok    %-44s %s\n' "$what" "$(tail -n 1 "$work/out")"
    else
        printf 'WRONG %-44s expected %s, got %s: %s\n' "$what" "$want" "$got" "$(tail -n 1 "$work/out")"
        failed=1
    fi
}

stale=$root/tools/equivalence_stale.py
points='res_data\[1\]|u_sequencer\.status_code\[1\]'
report() {
    mkdir -p "$work/$1/in"
    printf '  \\$dff  #(\n    .WIDTH(32'"'"'d4)\n  ) _11713_ (\n    .CLK(clk),\n    .D(_1643_),\n    .Q(\\u_sequencer.status_code )\n  );\n' \
        > "$work/$1/in/reference.v"
    echo "$2" > "$work/$1/report.json"
}
report differs '{"verdict": "NOT-EQUIVALENT", "exit_code": 1, "comparison": {"differences": [{"golden": "res_data[1]", "candidate": "res_data[1]"}]}}'
report elsewhere '{"verdict": "NOT-EQUIVALENT", "exit_code": 1, "comparison": {"differences": [{"golden": "res_data[2]", "candidate": "res_data[2]"}]}}'
report undecided '{"verdict": "INCONCLUSIVE", "exit_code": 2, "hints": "ladder: budget-exhausted: 1 compare points are not decided: _11713_[1]@1"}'
report undecided_other '{"verdict": "INCONCLUSIVE", "exit_code": 2, "hints": "ladder: budget-exhausted: 1 compare points are not decided: _11713_[2]@1"}'
report undecided_more '{"verdict": "INCONCLUSIVE", "exit_code": 2, "hints": "ladder: budget-exhausted: 3 compare points are not decided: _11713_[1]@1 and 2 more"}'
report no_hint '{"verdict": "INCONCLUSIVE", "exit_code": 2, "hints": ""}'
report passed '{"verdict": "EQUIVALENT", "exit_code": 0, "comparison": {"differences": []}}'
expect pass "stale: difference where the change shows" python3 "$stale" "$work/differs/report.json" "$points"
expect fail "stale: difference elsewhere" python3 "$stale" "$work/elsewhere/report.json" "$points"
expect pass "stale: undecided where the change shows" python3 "$stale" "$work/undecided/report.json" "$points"
expect fail "stale: undecided elsewhere" python3 "$stale" "$work/undecided_other/report.json" "$points"
expect fail "stale: undecided list cut short" python3 "$stale" "$work/undecided_more/report.json" "$points"
expect fail "stale: no undecided list" python3 "$stale" "$work/no_hint/report.json" "$points"
expect fail "stale: the start's netlist passed" python3 "$stale" "$work/passed/report.json" "$points"


exit $failed
