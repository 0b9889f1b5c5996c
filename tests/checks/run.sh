#!/usr/bin/env bash
# The flow's slack and DRC checks, the splice of a metal-only change, the table of its
# changed paths, the abstract comparison and the SRAM clock edges of a power run, on small
# made-up inputs: each must pass a good one and fail a bad one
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

# SRAM clock edges against the enabled cycles of a power run, with two macros and windows
# of 4 (full), 3 (loading) and 2 (idle) cycles of 800 ps
mkdir -p "$work/edges/saif"
cat > "$work/edges/netlist.v" <<'NETLIST'
module khojak_pcg (clk);
 input clk;
 fakeram7_256x32 \u_list.u_macro  (.we_in(list_we),
    .ce_in(list_ce),
    .clk(\u_list.clock ),
    .addr_in({a1,
    a0}));
 fakeram_256x64 \u_table.u_macro  (.we_in(table_we),
    .ce_in(\u_table.ce ),
    .clk(table_clock),
    .addr_in({a1,
    a0}));
endmodule
NETLIST
sed '/u_table.u_macro/,/a0}));/d' "$work/edges/netlist.v" > "$work/one_macro.v"

# The start file charges one toggle to each net that is high at the opening
write_window() {
    local folder=$1 window=$2 net
    shift 2
    cat > "$folder/$window.activity"
    {
        printf '(SAIFILE\n(TIMESCALE 1ps)\n(DURATION 0)\n (INSTANCE TOP\n  (INSTANCE khojak_pcg_tb\n   (INSTANCE dut\n    (NET\n'
        for net in "$@"; do
            printf '     (%s (T0 0) (T1 0) (TZ 0) (TX 0) (TB 0) (TC %s))\n' $net
        done
        printf '    )\n   )\n  )\n )\n)\n'
    } > "$folder/$window.start.saif"
}
# In the full window the list is enabled in cycles 2 and 3, the table in the cycle
# before the window and in cycle 4. The list stays enabled through the loading window.
write_window "$work/edges/saif" full "clk 1" 'u_list\.clock 0' "table_clock 1" <<'TABLE'
duration 3200 1ps
clk 1600 8
list_ce 1600 2
u_list.clock 800 4
u_table.ce 800 1
table_clock 400 2
TABLE
write_window "$work/edges/saif" loading "clk 1" 'u_list\.clock 1' "table_clock 0" <<'TABLE'
duration 2400 1ps
clk 1200 6
list_ce 2400 0
u_list.clock 1200 6
u_table.ce 0 0
table_clock 0 0
TABLE
write_window "$work/edges/saif" idle "clk 1" 'u_list\.clock 1' "table_clock 0" <<'TABLE'
duration 1600 1ps
clk 800 4
list_ce 0 0
u_list.clock 400 1
u_table.ce 0 0
table_clock 0 0
TABLE
variant() {
    rm -rf "$work/$1"
    cp -r "$work/edges" "$work/$1"
    sed -i "$3" "$work/$1/saif/$2"
}
variant edges_extra full.activity 's/^u_list.clock 800 4$/u_list.clock 1200 6/'
variant edges_idle idle.activity 's/^table_clock 0 0$/table_clock 800 4/'
variant edges_missing loading.activity '/^u_table.ce /d'
variant edges_unparsed full.activity 's/^table_clock 400 2$/table_clock 400 two/'
variant edges_partial full.activity 's/^list_ce 1600 2$/list_ce 1200 2/'
variant edges_no_start idle.start.saif '/table_clock/d'
# The same cycles at an odd period of 801 ps, whose rising edges the bench places off the grid
rm -rf "$work/edges_odd"
cp -r "$work/edges" "$work/edges_odd"
sed -i 's/^duration 3200 /duration 3204 /; s/^clk 1600 /clk 1602 /; s/^list_ce 1600 /list_ce 1601 /' \
    "$work/edges_odd/saif/full.activity"
sed -i 's/^duration 2400 /duration 2403 /; s/^clk 1200 /clk 1201 /; s/^list_ce 2400 /list_ce 2403 /' \
    "$work/edges_odd/saif/loading.activity"
sed -i 's/^duration 1600 /duration 1602 /; s/^clk 800 /clk 801 /' "$work/edges_odd/saif/idle.activity"
rm -rf "$work/edges_odd_partial"
cp -r "$work/edges_odd" "$work/edges_odd_partial"
sed -i 's/^list_ce 1601 /list_ce 1598 /' "$work/edges_odd_partial/saif/full.activity"
edges=$root/scripts/memory_edges.py
expect pass "memory edges: each in an enabled cycle" python3 "$edges" --macros 2 "$work/edges"
expect fail "memory edges: an extra edge" python3 "$edges" --macros 2 "$work/edges_extra"
expect fail "memory edges: edges in the idle window" python3 "$edges" --macros 2 "$work/edges_idle"
expect fail "memory edges: a ce_in line missing" python3 "$edges" --macros 2 "$work/edges_missing"
expect fail "memory edges: an unparsed line" python3 "$edges" --macros 2 "$work/edges_unparsed"
expect fail "memory edges: a part cycle enabled" python3 "$edges" --macros 2 "$work/edges_partial"
expect fail "memory edges: no start level" python3 "$edges" --macros 2 "$work/edges_no_start"
expect fail "memory edges: odd period, no reference" python3 "$edges" --macros 2 "$work/edges_odd"
expect pass "memory edges: odd period, reference" python3 "$edges" --macros 2 --reference "$work/edges" "$work/edges_odd"
expect fail "memory edges: odd period, a part cycle" python3 "$edges" --macros 2 --reference "$work/edges" "$work/edges_odd_partial"
expect fail "memory edges: a macro missing" python3 "$edges" --macros 2 --netlist "$work/one_macro.v" "$work/edges"

exit $failed
