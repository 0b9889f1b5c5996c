#!/usr/bin/env bash
# Scan shift simulation of the stitched khojak_pcg netlist in poppy, with broken copies that must fail
# usage: tools/scan_shift.sh [--no-negative] [NETLIST.v|NETLIST.odb [SCAN_FILE [BUILD_DIR]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
negative=1
if [ "${1:-}" = "--no-negative" ]; then
    negative=0
    shift
fi
netlist=$(realpath -m "${1:-$root/build/khojak_pcg/final/khojak_pcg.v}")
scan_file=$(realpath -m "${2:-$(dirname "$netlist")/khojak_pcg.scan}")
build=$(realpath -m "${3:-${TMPDIR:-/tmp}/khojak-scan}")
threads=${SCAN_SHIFT_THREADS:-3}
started=$SECONDS

case "$build" in
    "$root"|"$root"/*) echo "build folder must lie outside the repository" >&2; exit 2 ;;
esac
for tool in poppy python3; do
    if ! command -v $tool > /dev/null; then
        echo "$tool is not on PATH" >&2
        exit 1
    fi
done
for file in "$netlist" "$scan_file"; do
    if [ ! -f "$file" ]; then
        echo "$file is missing" >&2
        exit 1
    fi
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
if [ ! -d "$cell_models" ]; then
    echo "cell models not found in $cell_models" >&2
    exit 1
fi
rm -rf "$build/models" "$build/netlist" "$build/pass" "$build/list" "$build/swap" "$build/cut" "$build/order"
mkdir -p "$build/models" "$build/netlist"

# Netlist from a layout database
if [ "${netlist##*.}" = odb ]; then
    if ! command -v laypnr > /dev/null; then
        echo "laypnr is not on PATH" >&2
        exit 1
    fi
    ODB_FILE=$netlist VERILOG_FILE=$build/netlist/khojak_pcg.v \
        laypnr -exit -no_init "$flow_home/scripts/write_verilog.tcl" > "$build/netlist/write_verilog.log" 2>&1 || {
        tail -n 5 "$build/netlist/write_verilog.log"
        echo "could not write a netlist from $netlist" >&2
        exit 1
    }
    netlist=$build/netlist/khojak_pcg.v
fi
echo "netlist $netlist"
echo "scan file $scan_file"

# Cell models for every threshold flavour
# The kit ships RVT models only. The LVT and SLVT cells behave the same, so their models are
# RVT copies under the other names. The project's clock gate model replaces the kit's ICGx1.
for flavour in R L SL; do
    for source in "$cell_models"/asap7sc7p5t_*_RVT_*.v "$cell_models/empty.v"; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$build/models/$(basename "$source" .v)_$flavour.v"
    done
done
sequential=$(ls "$build"/models/asap7sc7p5t_SEQ_*_R.v)
awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
    "$sequential" > "$sequential.new"
mv "$sequential.new" "$sequential"
if grep -q 'ICGx1_ASAP7_75t_R' "$sequential" || ! grep -q '^module SDFHx1_ASAP7_75t_R ' "$sequential"; then
    echo "could not take the kit's ICGx1 out of $sequential" >&2
    exit 1
fi

# Chain list against the netlist's flops
list_check() {
    python3 "$root/scripts/scan_chains.py" check "$@"
}
if ! list_check "$netlist" "$scan_file" --lengths "$build/lengths.hex" \
        --positions "$build/scan_positions.svh" > "$build/list_check.log" 2>&1; then
    cat "$build/list_check.log"
    echo "scan list check failed, see $build/list_check.log"
    exit 1
fi
grep -e '^lengths' -e 'flops' "$build/list_check.log"

# One simulation; its log is left in the run's folder
simulate() {
    local run=$1 design=$2 positions=${3:-$build/scan_positions.svh}
    mkdir -p "$build/$run"
    [ "$positions" = "$build/$run/scan_positions.svh" ] || cp "$positions" "$build/$run/scan_positions.svh"
    {
        ls "$build"/models/*.v
        ls "$root"/tb/models/*.v
        echo "$design"
        echo "$root/tb/scan_shift_tb.sv"
    } > "$build/$run/files.f"
    local status=0
    poppy sim -f "$build/$run/files.f" --top scan_shift_tb -nospecify --seed 1 "+incdir+$build/$run" \
        --threads "$threads" --build-threads "$threads" \
        "+lengths=$build/lengths.hex" > "$build/$run/sim.log" 2>&1 || status=$?
    echo "$status" > "$build/$run/status"
}

chain_count=$(wc -l < "$build/lengths.hex")
failing_chains() {
    sed -nE 's/^chain +([0-9]+) length .* FAIL$/\1/p' "$1" | tr '\n' ' ' | sed 's/ $//'
}
passing_count() {
    grep -cE '^chain +[0-9]+ length +([0-9]+) found +\1 checked +[0-9]+ errors +0 flops +[0-9]+ errors +0 pass$' "$1" || true
}

# Stitched netlist
simulate pass "$netlist"
log=$build/pass/sim.log
grep -E '^(shifting|chain +[0-9]+ length|SCAN SHIFT)' "$log" || true
if [ "$(cat "$build/pass/status")" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$log" \
        || [ "$(passing_count "$log")" -ne "$chain_count" ]; then
    echo "scan shift failed (exit $(cat "$build/pass/status")), see $log"
    exit 1
fi
echo "scan shift passed on $chain_count chains, log $log"

if [ "$negative" -eq 0 ]; then
    echo "negative cases not run"
    echo "run time $((SECONDS - started)) s"
    exit 0
fi
failed=0

# Negative: a chain list missing its last flop
mkdir -p "$build/list"
sed '$d' "$scan_file" > "$build/list/short.scan"
if list_check "$netlist" "$build/list/short.scan" > "$build/list/check.log" 2>&1 \
        || ! grep -q 'is on no chain' "$build/list/check.log"; then
    echo "negative: the list check passed a chain list without its last flop, see $build/list/check.log"
    failed=1
else
    echo "negative: list check without the last flop failed as it must: $(grep -m 1 'is on no chain' "$build/list/check.log")"
fi

# Negative: two links swapped at the same position of two chains of equal length, which
# only the patterns can tell apart
mkdir -p "$build/swap"
python3 "$root/scripts/scan_chains.py" swap "$netlist" "$scan_file" "$build/swap/khojak_pcg.v" | tee "$build/swap/edit.log"
swapped=$(sed -nE 's/^swapped the SI nets of chains ([0-9]+) and ([0-9]+) .*/\1 \2/p' "$build/swap/edit.log")
simulate swap "$build/swap/khojak_pcg.v"
log=$build/swap/sim.log
if [ "$(cat "$build/swap/status")" -ne 0 ] && grep -q '^SCAN SHIFT FAIL: 2 of' "$log" \
        && [ "$(failing_chains "$log")" = "$swapped" ]; then
    echo "negative: swapped links failed as they must: chains $swapped, $(grep -m 1 -E "^chain +${swapped%% *} length" "$log")"
else
    echo "negative: swapped links did not fail on chains $swapped alone, see $log"
    failed=1
fi

# Negative: one link cut, its SI tied low
mkdir -p "$build/cut"
python3 "$root/scripts/scan_chains.py" cut "$netlist" "$scan_file" "$build/cut/khojak_pcg.v" | tee "$build/cut/edit.log"
cut=$(sed -nE 's/^cut chain ([0-9]+) .*/\1/p' "$build/cut/edit.log")
simulate cut "$build/cut/khojak_pcg.v"
log=$build/cut/sim.log
if [ "$(cat "$build/cut/status")" -ne 0 ] && grep -q '^SCAN SHIFT FAIL: 1 of' "$log" \
        && [ "$(failing_chains "$log")" = "$cut" ]; then
    echo "negative: cut link failed as it must: $(grep -m 1 -E "^chain +$cut length" "$log")"
else
    echo "negative: cut link did not fail on chain $cut alone, see $log"
    failed=1
fi

# Negative: two neighbours exchanged in the chain list, which only the flop check sees
mkdir -p "$build/order"
order_chain=3
awk -v chain=$order_chain '$1 == chain && $2 == 10 {held = $3; next}
    $1 == chain && $2 == 11 {print chain, 10, $3; print chain, 11, held; next} {print}' \
    "$scan_file" > "$build/order/khojak_pcg.scan"
list_check "$netlist" "$build/order/khojak_pcg.scan" --lengths "$build/order/lengths.hex" \
    --positions "$build/order/scan_positions.svh" > "$build/order/check.log" 2>&1 || true
if ! grep -q '^SCAN LIST PASS' "$build/order/check.log" || cmp -s "$scan_file" "$build/order/khojak_pcg.scan"; then
    echo "negative: could not exchange positions 10 and 11 of chain $order_chain, see $build/order/check.log"
    failed=1
else
    simulate order "$netlist" "$build/order/scan_positions.svh"
    log=$build/order/sim.log
    if [ "$(cat "$build/order/status")" -ne 0 ] && grep -q '^SCAN SHIFT FAIL: 1 of' "$log" \
            && [ "$(failing_chains "$log")" = "$order_chain" ]; then
        echo "negative: exchanged list entries failed as they must: $(grep -m 1 -E "^chain +$order_chain length" "$log")"
    else
        echo "negative: exchanged list entries did not fail on chain $order_chain alone, see $log"
        failed=1
    fi
fi

echo "run time $((SECONDS - started)) s"
exit $failed
