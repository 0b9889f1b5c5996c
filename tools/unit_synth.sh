#!/bin/sh
# Synthesis of one arithmetic unit alone at the slow corner, with sta as a second timer
set -eu

if [ $# -ne 1 ]; then
    echo "usage: $0 fp32_mul|fp32_add|fp32_div" >&2
    exit 2
fi

unit=$1
root=$(cd "$(dirname "$0")/.." && pwd)
work=${UNIT_SYNTH_DIR:-${TMPDIR:-/tmp}/khojak-unit-synth}
out=$work/$unit
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
sdc=$root/tests/unit/fp32/unit.sdc
mkdir -p "$out" "$work/lib"

# Slow corner libraries, unpacked at run time for sta
libs=""
for group in SEQ SIMPLE AO OA INVBUF; do
    for vt in RVT LVT SLVT; do
        for source in "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
            target=$work/lib/$(basename "$source" .gz)
            [ -s "$target" ] || gunzip -c -f "$source" > "$target"
            libs="$libs $target"
        done
    done
done

cat > "$out/synth.tcl" <<END
set_thread_count 4
foreach file {$libs} { read_liberty \$file }
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_layout_estimate -figures {leak_price 0.08}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $unit $root/rtl/$unit.v $root/rtl/pcg_clock_gate.v
read_sdc $sdc
synthesize
write_netlist $out/$unit.v
report_checks -digits 1
report_worst_slack -digits 1
report_design_area
report_cell_usage
END
gatesyn "$out/synth.tcl" > "$out/synth.log" 2>&1 || {
    echo "$unit: gatesyn failed, see $out/synth.log" >&2
    exit 1
}

cat > "$out/sta.tcl" <<END
foreach file {$libs} { read_liberty \$file }
read_verilog $out/$unit.v
link_design $unit
read_sdc $sdc
report_checks -digits 1
report_worst_slack -digits 1
END
sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || {
    echo "$unit: sta failed, see $out/sta.log" >&2
    exit 1
}

# Summary. A line that is missing fails the run.
summary() {
    line=$(grep -E -m1 "$2" "$1") || {
        echo "$unit: no '$2' in $1" >&2
        exit 1
    }
    echo "$unit: $3 $line"
}
summary "$out/synth.log" "FLOW-040" "gatesyn estimate:"
summary "$out/synth.log" "^worst slack" "gatesyn report_checks, 151 ps uncertainty:"
summary "$out/synth.log" " cells$" "cell count and area:"
summary "$out/sta.log" "^worst slack" "sta without wires, 151 ps uncertainty:"
summary "$out/sta.log" "data arrival time" "sta worst path arrival:"
