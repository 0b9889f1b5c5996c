#!/bin/sh
# Synthesis of pcg_lane_array alone at the slow corner, with the flow's register policy
set -eu

lanes=${1:-6}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${LANE_SYNTH_DIR:-${TMPDIR:-/tmp}/khojak-lane-synth}
out=$work/lanes$lanes
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
sdc=$root/tests/unit/lanes/unit.sdc
mkdir -p "$out" "$work/lib"

files=""
for module in pcg_clock_gate fp32_mul fp32_add pcg_delay_line pcg_lane_packer pcg_lane_assembler \
        pcg_reduction_tree pcg_lane_array; do
    files="$files $root/rtl/$module.v"
done

# Slow corner libraries, unpacked at run time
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
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top pcg_lane_array -parameter LANES=$lanes $files
read_sdc $sdc
synthesize
write_netlist $out/pcg_lane_array.v
report_checks -digits 1
report_worst_slack -digits 1
report_design_area
report_cell_usage
END
gatesyn "$out/synth.tcl" > "$out/synth.log" 2>&1 || {
    echo "pcg_lane_array LANES $lanes: gatesyn failed, see $out/synth.log" >&2
    exit 1
}

# Summary. A line that is missing fails the run.
summary() {
    line=$(grep -E -m1 "$1" "$out/synth.log") || {
        echo "pcg_lane_array LANES $lanes: no '$1' in $out/synth.log" >&2
        exit 1
    }
    echo "pcg_lane_array LANES $lanes: $2 $line"
}
summary "^worst slack" "worst slack, 151 ps uncertainty:"
summary " cells$" "cell count and area:"
