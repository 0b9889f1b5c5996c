#!/usr/bin/env bash
# The flow's slack and DRC checks, the splice of a metal-only change, the table of its
# changed paths and the abstract comparison, on small made-up inputs: each must pass a good one and fail a bad one
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/khojak-checks.XXXXXX")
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

# pending lists
echo "# none" > "$work/pending_empty"
printf 'flow_setup_cts -3.0 ps, made up\nflow_route_drc 2 shorts, made up\n' > "$work/pending_listed"

# stage reports
printf 'worst slack max 12.5\nworst slack min 3.1\n' > "$work/clean.rpt"
printf 'worst slack max -3.0\nworst slack min 3.1\n' > "$work/late.rpt"
printf 'worst slack max 12.5\nworst slack min -0.4\n' > "$work/early.rpt"
printf 'tns max 0.0\n' > "$work/no_slack.rpt"
slack=$root/scripts/check_stage_slack.py
expect pass "clean setup and hold" python3 "$slack" cts "$work/clean.rpt" "$work/pending_empty" --hold
expect fail "negative setup, not listed" python3 "$slack" cts "$work/late.rpt" "$work/pending_empty"
expect pass "negative setup, listed" python3 "$slack" cts "$work/late.rpt" "$work/pending_listed"
expect fail "negative hold, not listed" python3 "$slack" cts "$work/early.rpt" "$work/pending_listed" --hold
expect fail "no slack line" python3 "$slack" cts "$work/no_slack.rpt" "$work/pending_empty"
expect fail "missing report" python3 "$slack" cts "$work/none.rpt" "$work/pending_empty"

# router log and DRC report
printf '[INFO DRT-0199]   Number of violations = 7.\n[INFO DRT-0199]   Number of violations = 0.\n' > "$work/clean.log"
: > "$work/clean_drc.rpt"
printf '[INFO DRT-0199]   Number of violations = 2.\n' > "$work/dirty.log"
printf 'violation type: Short\n  srcs: net1 net2\nviolation type: Metal Spacing\n  srcs: net3\n' > "$work/dirty_drc.rpt"
printf 'routing finished\n' > "$work/no_count.log"
drc=$root/scripts/check_route_drc.py
expect pass "no violations" python3 "$drc" "$work/clean.log" "$work/clean_drc.rpt" "$work/pending_empty"
expect fail "violations, not listed" python3 "$drc" "$work/dirty.log" "$work/dirty_drc.rpt" "$work/pending_empty"
expect pass "violations, listed" python3 "$drc" "$work/dirty.log" "$work/dirty_drc.rpt" "$work/pending_listed"
expect fail "report and log disagree" python3 "$drc" "$work/dirty.log" "$work/clean_drc.rpt" "$work/pending_listed"
expect fail "no count in the log" python3 "$drc" "$work/no_count.log" "$work/clean_drc.rpt" "$work/pending_empty"

# splice of a metal-only change's nets into the start's DEF
cat > "$work/start.def" <<'DEF'
VERSION 5.8 ;
DESIGN top ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 * ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 100 400 ) ( 300 * ) ;
END NETS
END DESIGN
DEF
cat > "$work/routed.def" <<'DEF'
VERSION 5.8 ;
DESIGN top ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) ( s1 A ) + USE SIGNAL
      + ROUTED M3 ( 100 200 ) ( * 500 ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - n ( s1 Y ) ( u3 B ) + USE SIGNAL ;
END NETS
END DESIGN
DEF
splice=$root/scripts/splice_def.py
printf 'a\n' > "$work/nets_a"
printf 'a\nn\n' > "$work/nets_an"
printf 'a\nmissing\n' > "$work/nets_missing"
: > "$work/nets_empty"
expect pass "splice: a rerouted net" python3 "$splice" "$work/start.def" "$work/routed.def" "$work/nets_a" "$work/out.def"
expect fail "splice: a new net without wiring" python3 "$splice" "$work/start.def" "$work/routed.def" "$work/nets_an" "$work/out.def"
expect fail "splice: a net the session lacks" python3 "$splice" "$work/start.def" "$work/routed.def" "$work/nets_missing" "$work/out.def"
expect fail "splice: no changed net" python3 "$splice" "$work/start.def" "$work/routed.def" "$work/nets_empty" "$work/out.def"

# table of the slack through the changed nets
mkdir -p "$work/paths_good" "$work/paths_late" "$work/paths_short"
for layout in start change; do
    for check in slow_max fast_min; do
        printf 'net\tendpoint\tslack_ps\na\tr/D\t12.0\nn\tr/D\t8.0\n' > "$work/paths_good/${layout}_$check.tsv"
        printf 'net\tendpoint\tslack_ps\na\tr/D\t12.0\nn\tr/D\t-1.5\n' > "$work/paths_late/${layout}_$check.tsv"
        printf 'net\tendpoint\tslack_ps\na\tr/D\t12.0\nn\tr/D\t8.0\n' > "$work/paths_short/${layout}_$check.tsv"
    done
done
printf 'net\tendpoint\tslack_ps\na\tr/D\t12.0\n' > "$work/paths_short/start_fast_min.tsv"
table=$root/scripts/changed_paths_table.py
expect pass "changed paths: all met" python3 "$table" "$work/paths_good"
expect fail "changed paths: a miss" python3 "$table" "$work/paths_late"
expect fail "changed paths: a net missing" python3 "$table" "$work/paths_short"

# the abstract against a release's reference file
cat > "$work/block.lef" <<'LEF'
MACRO top
  SIZE 20.0 BY 10.0 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 1.0 0.1 1.1 ;
    END
  END a
END top
LEF
sed 's/RECT 0.0 1.0 0.1 1.1/RECT 0.0 2.0 0.1 2.1/' "$work/block.lef" > "$work/moved.lef"
cat > "$work/block.def" <<'DEF'
COMPONENTS 1 ;
    - u_ram fakeram7_256x32 + FIXED ( 1000 2000 ) N ;
END COMPONENTS
DEF
sed 's/( 1000 2000 ) N/( 1000 2000 ) FN/' "$work/block.def" > "$work/flipped.def"
abstract=$root/scripts/compare_abstract.py
python3 "$abstract" --write "$work/reference.json" "$work/block.lef" "$work/block.def" "made up" > /dev/null
expect pass "abstract: same as the reference" python3 "$abstract" --reference "$work/reference.json" "$work/block.lef" "$work/block.def"
expect fail "abstract: a pin moved" python3 "$abstract" --reference "$work/reference.json" "$work/moved.lef" "$work/block.def"
expect fail "abstract: a macro flipped" python3 "$abstract" --reference "$work/reference.json" "$work/block.lef" "$work/flipped.def"
expect fail "abstract: no reference" python3 "$abstract" --reference "$work/none.json" "$work/block.lef" "$work/block.def"

exit $failed
