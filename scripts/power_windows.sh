#!/usr/bin/env bash
# Standard-cell power of khojak_pcg in the full-load, loading and idle windows of the workload run
# usage: scripts/power_windows.sh DESIGN SDC WORK_DIR GRADE
#   DESIGN is a placed or routed DEF, or a Verilog netlist of the top. GRADE names the speed
#   grade (1175 or 1250), whose period in constraints/grade_GRADE.sdc the bench runs at, and
#   SDC must set the same period on clk. POWER_ACTIVITY_DIR may name the saif folder of an
#   earlier run on the same netlist and grade, to skip the simulation.
set -Eeuo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "FAIL power-windows: $*"
    exit 1
}
trap 'echo "FAIL power-windows: stopped at line $LINENO"' ERR

if [ $# -ne 4 ]; then
    echo "usage: $0 DESIGN SDC WORK_DIR GRADE" >&2
    exit 2
fi
design=$(realpath -m "$1")
sdc=$(realpath -m "$2")
work=$(realpath -m "$3")
grade=$4

for name in FLOW_HOME TECH_LEF SC_LEF ADDITIONAL_LEFS TC_NLDM_LIB_FILES ADDITIONAL_LIBS SET_RC_TCL; do
    [ -n "${!name:-}" ] || fail "the setting $name is missing"
done
[ -r "$design" ] || fail "no design at $design"
[ -r "$sdc" ] || fail "no constraints at $sdc"

# Clock period of the grade
grade_file=$root/constraints/grade_$grade.sdc
[ -r "$grade_file" ] || fail "no speed grade $grade (no $grade_file)"
period_ps=$(sed -n 's/^set ::clock_period_ps \([0-9][0-9.]*\) *$/\1/p' "$grade_file")
[[ $period_ps =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no single clock period in $grade_file"
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.4f", ps / 1000 }')
case "$design" in
    *.def|*.def.gz|*.v) ;;
    *) fail "$design is neither a DEF nor a Verilog netlist" ;;
esac
case "$work" in
    "$root"|"$root"/*) fail "the work folder must lie outside the repository" ;;
esac
mkdir -p "$work"
cd "$root"
started=$SECONDS
threads=${MEASURE_THREADS:-3}

step() {
    printf '%-34s %4d s\n' "$1" $((SECONDS - started))
}

windows=(full loading idle)

# A bench run must pass and print its figures
run_bench() {
    local log=$1
    shift
    "$sim/power_sim" +test=workload +cases="$root/tests/cases" +period_ns="$period_ns" "$@" > "$log" 2>&1 \
        || { tail -n 5 "$log"; fail "the workload run failed, see $log"; }
    [ "$(grep -v '^- ' "$log" | grep -v '^POWER ' | tail -n 1)" = "BENCH PASS" ] \
        || { tail -n 5 "$log"; fail "the workload run did not pass, see $log"; }
}

simulate() {
    # Netlist of the layout
    case "$design" in
        *.v)
            netlist=$design
            ;;
        *)
            netlist=$work/netlist.v
            MEASURE_DESIGN=$design POWER_NETLIST=$netlist \
                openroad -exit -no_init scripts/power_netlist.tcl > "$work/netlist.log" 2>&1 \
                || { tail -n 5 "$work/netlist.log"; fail "could not write the netlist of $design"; }
            ;;
    esac
    step "netlist"

    # Cell models in each threshold flavor. The kit's combinational models lose the
    # primitive tables at their ends, which Verilator can't read and no cell of these
    # groups uses. Our own sequential models stand in for the kit's.
    local kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
    local models=$work/models
    rm -rf "$models"
    mkdir -p "$models"
    local flavor group target source_files
    for flavor in R L SL; do
        for group in AO INVBUF OA SIMPLE; do
            source_files=("$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
            [ ${#source_files[@]} -eq 1 ] && [ -r "${source_files[0]}" ] \
                || fail "expected one $group model file in $kit"
            target=$models/${group}_$flavor.v
            awk '/^`ifdef _udp_def/ { exit } { print }' "${source_files[0]}" \
                | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" > "$target"
            [ "$(grep -c '^module' "$target")" -eq "$(grep -c '^module' "${source_files[0]}")" ] \
                || fail "cell models were lost from ${source_files[0]}"
            ! grep -q '^primitive' "$target" || fail "a primitive table is left in $target"
        done
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" tests/power/cell_models.v > "$models/sequential_$flavor.v"
    done
    local libraries=()
    local file
    for file in "$models"/{AO,INVBUF,OA,SIMPLE}_*.v; do
        libraries+=(-v "$file")
    done

    # Only the design's own nets are traced, not the ports inside the cell and memory
    # models. The generated code is large, so it is compiled with little optimization.
    cat > "$models/tracing.vlt" <<EOF
\`verilator_config
tracing_off -file "$models/*"
tracing_off -file "$root/tb/models/*"
EOF

    # Simulator build, kept while its inputs stay the same. POWER_SIMULATOR may name
    # another simulator that takes Verilator's options and harness.
    local simulator
    read -ra simulator <<< "${POWER_SIMULATOR:-verilator}"
    sim=$work/sim
    local sources=("$models/tracing.vlt" "$root/tb/khojak_pcg_tb.sv" "$netlist" "$root"/tb/models/fakeram*.v
        "$models"/sequential_*.v)
    local flags=(--cc --exe --build --timing --trace-saif --trace-underscore -j "$threads"
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
        -Wno-fatal -Wno-lint -Wno-style --top-module khojak_pcg_tb -Mdir "$sim" -o power_sim)
    {
        "${simulator[@]}" --version
        echo "${flags[*]}"
        sha256sum "${sources[@]}" "$models"/*.v tests/power/power_harness.cpp
    } > "$work/sim.sha256.new"
    if ! cmp -s "$work/sim.sha256.new" "$sim/inputs.sha256" || [ ! -x "$sim/power_sim" ]; then
        rm -rf "$sim"
        mkdir -p "$sim"
        "${simulator[@]}" "${flags[@]}" "${sources[@]}" "${libraries[@]}" "$root/tests/power/power_harness.cpp" \
            > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the simulator build failed"; }
        mv "$work/sim.sha256.new" "$sim/inputs.sha256"
    else
        rm "$work/sim.sha256.new"
    fi
    step "simulator build"

    # The first run finds the windows, the second records them
    run_bench "$work/windows.log"
    local -A figure
    local label name value
    while read -r label name value; do
        figure[$name]=$value
    done < <(grep '^FIGURE ' "$work/windows.log")
    for name in load_start_ns load_end_ns solve_start_ns solve_end_ns idle_start_ns idle_end_ns; do
        [[ ${figure[$name]:-} =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no FIGURE $name in the workload run"
    done
    step "workload run for the windows"

    rm -rf "$saif"
    mkdir -p "$saif"
    run_bench "$work/activity.log" +saif_dir="$saif" \
        "+window=loading:${figure[load_start_ns]}:${figure[load_end_ns]}" \
        "+window=full:${figure[solve_start_ns]}:${figure[solve_end_ns]}" \
        "+window=idle:${figure[idle_start_ns]}:${figure[idle_end_ns]}"
    cmp -s <(grep '^FIGURE' "$work/windows.log") <(grep '^FIGURE' "$work/activity.log") \
        || fail "the two workload runs printed different figures"
    step "workload run with activity"

    local window
    for window in "${windows[@]}"; do
        python3 scripts/saif_window.py "$saif/$window.saif" "$saif/$window.start.saif" "$saif/$window.activity" \
            || fail "could not cut the $window window"
    done
    step "windows cut"
}

# An earlier run must hold every window
if [ -n "${POWER_ACTIVITY_DIR:-}" ]; then
    for window in "${windows[@]}"; do
        [ -s "$POWER_ACTIVITY_DIR/$window.activity" ] || fail "no $window window in $POWER_ACTIVITY_DIR"
    done
fi

# The driving cells of the ports may name the slow library. The library names are dropped
# so that the typical one serves.
sed -E '/^set_driving_cell/ s/ -library [^ ]+//' "$sdc" > "$work/typical.sdc"

# The constraints' clock must be the grade's before the simulation starts, because a wrong
# one would only show in the power analysis half an hour later
if ! POWER_CLOCK_ONLY=1 POWER_PERIOD_PS=$period_ps MEASURE_DESIGN=$design MEASURE_SDC=$work/typical.sdc \
        openroad -exit -no_init -threads 1 scripts/power_report.tcl > "$work/clock.log" 2>&1; then
    reason=$(sed -n 's/^error: //p' "$work/clock.log" | head -n 1)
    fail "${reason:-the clock check stopped, see $work/clock.log} (constraints $sdc, grade $grade)"
fi
step "clock $period_ps ps of grade $grade"

# Activity of each window from a zero-delay run of the netlist, or from an earlier run.
# Tables of another netlist fail the power analysis, which wants nearly every net annotated.
if [ -n "${POWER_ACTIVITY_DIR:-}" ]; then
    saif=$(realpath -m "$POWER_ACTIVITY_DIR")
    step "activity of an earlier run"
else
    saif=$work/saif
    simulate
fi

# Power of each window, the three side by side because each takes minutes
runs=()
for window in "${windows[@]}"; do
    rm -f "$work/power_$window.json"
    POWER_ACTIVITY=$saif/$window.activity POWER_REPORT=$work/power_$window.json POWER_WINDOW=$window \
        POWER_PERIOD_PS=$period_ps MEASURE_DESIGN=$design MEASURE_SDC=$work/typical.sdc MEASURE_SPEF=${MEASURE_SPEF:-} \
        openroad -exit -no_init -threads 1 scripts/power_report.tcl > "$work/power_$window.log" 2>&1 &
    runs+=($!)
done
broken=0
for index in "${!windows[@]}"; do
    log=$work/power_${windows[$index]}.log
    if ! wait "${runs[$index]}" || [ "$(grep -c "^window ${windows[$index]} " "$log")" -ne 1 ]; then
        echo "power analysis of the ${windows[$index]} window failed: $(grep -m 1 '^error: ' "$log" || tail -n 1 "$log")"
        broken=1
    fi
done
[ $broken -eq 0 ] || fail "the power analysis of a window failed, see $work/power_*.log"
step "power analysis"

# Standard-cell power is the total less macros and pads
echo "grade $grade, clock $period_ps ps, typical corner (TT libraries), $(sed -n 's/^wires //p' "$work/power_full.log")"
echo "activity from $saif"
cat "$work"/power_{full,loading,idle}.log | awk -v grade="$grade" -v period="$period_ps" '
    /^clock / {
        cycles = $4
    }
    /^window / {
        standard[$2] = $3
        block[$2] = $3 + $5
        printf "%-8s %5d cycles %8.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f mW), macros %.3f mW left out; %s%% of driven nets annotated\n", \
            $2, cycles, $3 * 1e3, $7 * 1e3, $8 * 1e3, $9 * 1e3, $5 * 1e3, $10
    }
    END {
        if (!(standard["full"] > 0) || !("loading" in standard) || !("idle" in standard)) {
            print "FAIL power-windows: a window has no power"
            exit 1
        }
        printf "block (standard cells and macros) at grade %s: full %.3f mW, loading %.3f mW, idle %.3f mW\n", \
            grade, block["full"] * 1e3, block["loading"] * 1e3, block["idle"] * 1e3
        idle = 100 * standard["idle"] / standard["full"]
        loading = 100 * standard["loading"] / standard["full"]
        printf "%s power-loading: %.1f%% of the full load at grade %s (limit 40%%)\n", \
            loading <= 40 ? "PASS" : "FAIL", loading, grade
        printf "%s power-idle: %.1f%% of the full load at grade %s (limit 15%%)\n", \
            idle <= 15 ? "PASS" : "FAIL", idle, grade
        verdict = (idle <= 15 && loading <= 40) ? "PASS" : "FAIL"
        printf "%s power-windows: grade %s at %s ps, idle %.1f%% (limit 15%%) and loading %.1f%% (limit 40%%) of the full-load %.3f mW\n", \
            verdict, grade, period, idle, loading, standard["full"] * 1e3
        exit verdict != "PASS"
    }' || exit 1
