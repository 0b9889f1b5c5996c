#!/usr/bin/env bash
# One netlist of khojak_pcg against the RTL: gatesyn writes the reference, eqcheck proves
# usage: tools/equivalence.sh [--mutant] FOLDER NETLIST STAGES [synth|layout]
set -euo pipefail

passed=0
trap 'echo "equivalence: $passed passed, $((1 - passed)) failed"' EXIT

mutant=0
if [ "${1:-}" = --mutant ]; then
    mutant=1
    shift
fi
kind=${4:-synth}
if [ $# -lt 3 ] || [[ ! $kind =~ ^(synth|layout)$ ]]; then
    echo "usage: $0 [--mutant] FOLDER NETLIST STAGES [synth|layout]" >&2
    exit 2
fi
folder=$(realpath -m "$1")
netlist=$2
stages=$3
name=$(basename "$folder")
: "${DESIGN:?}" "${RTL_LIST:?}" "${LIBERTY_FILES:?}"
threads=${THREADS:-3}
wall=${WALL_S:-540}

fail() {
    echo "eqcheck $name: $*" >&2
    exit 1
}

for file in "$netlist" "$RTL_LIST" "$stages/hints.lec"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
for tool in gatesyn eqcheck python3 perl; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# eqcheck refuses paths through links and inputs in its working folder, so the job runs
# in the real folder with its inputs copied one folder below.
case "$PWD/" in
    "$folder/"*) fail "will not clear $folder, which holds the current folder" ;;
esac
if [ -d "$folder" ] && [ -n "$(ls -A "$folder")" ] && [ ! -e "$folder/job.yaml" ]; then
    fail "$folder holds files of another kind; give an empty or earlier job folder"
fi
rm -rf "$folder"
mkdir -p "$folder/in"
started=$SECONDS

libraries=()
lib_options=()
for lib in $LIBERTY_FILES; do
    [ -s "$lib" ] || fail "library $lib is missing"
    libraries+=("$(realpath "$lib")")
    lib_options+=(--lib "$(realpath "$lib")")
done

# Reference
parameters=()
read -ra words <<< "${TOP_PARAMS:-}"
for ((index = 0; index + 1 < ${#words[@]}; index += 2)); do
    parameters+=(-G "${words[index]}=${words[index + 1]}")
done
removed=()
if [ "$kind" = layout ]; then
    for port in ${SCAN_OUTPUTS:-}; do
        removed+=(--remove-port "$port")
    done
fi
gatesyn ref --top "$DESIGN" "${parameters[@]}" "${lib_options[@]}" "${removed[@]}" \
    --threads "$threads" --findings "$folder/in/reference.findings" -o "$folder/in/reference.v" \
    -f "$RTL_LIST" > "$folder/reference.log" 2>&1 || { tail -20 "$folder/reference.log" >&2; fail "no reference"; }
if grep -q '^stop' "$folder/in/reference.findings"; then
    fail "the reference stopped: $(grep -m1 '^stop' "$folder/in/reference.findings")"
fi

# Candidate. The scan chain ends are no function of the RTL, so in a layout netlist
# the scan outputs become plain wires, as they are gone from the reference.
if [ "$kind" = layout ]; then
    SCAN_OUTPUTS=${SCAN_OUTPUTS:-} DESIGN=$DESIGN perl -e '
        my @ports = split " ", $ENV{SCAN_OUTPUTS};
        my ($header, $in_header, $done, %taken) = ("", 0, 0);
        while (my $line = <STDIN>) {
            $in_header = 1 if !$done && $line =~ /^\s*module\s+\Q$ENV{DESIGN}\E\b/;
            if ($in_header) {
                $header .= $line;
                next unless $line =~ /;/;
                ($in_header, $done) = (0, 1);
                foreach my $port (@ports) {
                    $header =~ s{\(([^;]*)\)}{"(" . join(",", grep { !/^\s*\Q$port\E\s*$/ } split(/,/, $1)) . ")"}se;
                }
                $line = $header;
            }
            foreach my $port (@ports) {
                if ($line =~ /^(\s*)output(\s*\[[^\]]*\])?\s+\Q$port\E\s*;\s*$/) {
                    $line = "$1wire$2 $port;\n";
                    $taken{$port}++;
                } elsif ($line =~ /^\s*wire(\s*\[[^\]]*\])?\s+\Q$port\E\s*;\s*$/) {
                    $line = "";
                }
            }
            print $line;
        }
        foreach my $port (@ports) {
            die "no output $port\n" unless $taken{$port};
            die "$port is still in the module header\n" if $header =~ /[(,]\s*\Q$port\E\s*[,)]/;
        }
    ' < "$netlist" > "$folder/in/netlist.v" || fail "could not take the scan outputs off $netlist"
else
    cp "$netlist" "$folder/in/netlist.v"
fi
cp -r "$stages" "$folder/in/stages"

# Negative test: the first inverter that drives a memory's write data becomes a buffer,
# and the check has to find it. The write data comes from flops, whose only output is QN.
if [ "$mutant" = 1 ]; then
    python3 - "$folder/in/netlist.v" "$folder/mutant.json" "$name" <<'END' || fail "no gate to change"
import json, re, sys
path = sys.argv[1]
text = open(path).read()
instance = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)", re.S)
written = {}
for match in instance.finditer(text):
    for pin, nets in connection.findall(match.group(3)):
        if pin == "wd_in":
            bits = re.findall(r"[^\s{},]+", nets)
            for position, net in enumerate(bits):
                place = f"{match.group(2).lstrip(chr(92))}.wd_in[{len(bits) - 1 - position}]"
                written.setdefault(net, []).append(place)
for match in instance.finditer(text):
    cell, name, body = match.groups()
    output = dict(connection.findall(body)).get("Y", "").strip()
    if re.match(r"INVx\d+_", cell) and re.fullmatch(r"\w+", name) and output in written:
        start, end = match.span(1)
        buffer = re.sub(r"^INVx\w+?_", "BUFx2_", cell)
        open(path, "w").write(text[:start] + buffer + text[end:])
        change = {"instance": name, "cell": cell, "net": output, "pins": written[output]}
        json.dump(change, open(sys.argv[2], "w"), indent=1)
        print(f"eqcheck {sys.argv[3]}: {name} ({cell}) drives {', '.join(change['pins'])} and is now {buffer}")
        break
else:
    sys.exit("no inverter drives a memory's write data")
END
fi

# Tap and filler cells have no function and no signal pin. eqcheck drops them, and the
# count it reports must be exactly theirs.
physical=0
if [ -n "${PHYSICAL_CELLS:-}" ]; then
    pattern=$(echo $PHYSICAL_CELLS | sed 's/ /|/g')
    physical=$(grep -cE "^\s*($pattern)\s" "$folder/in/netlist.v" || true)
fi

# Job
quoted=$(for lib in "${libraries[@]}"; do printf "'%s', " "$lib"; done)
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$DESIGN'"
    echo "verilog_design2_top: '$DESIGN'"
    echo "liberty_files: [${quoted%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    if [ "$kind" = layout ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -m1 'Verdict:' eqcheck.out | sed 's/.*Verdict: //') || verdict="no verdict in $folder/eqcheck.out"
echo "eqcheck $name: $verdict"
echo "eqcheck $name: exit $status after $((SECONDS - started)) s, job and logs in $folder"

# The mutant passes the test when eqcheck shows a difference at a pin that the changed
# gate drives, or names that gate as the suspect. Any other end, a pass among them,
# fails it.
if [ "$mutant" = 1 ]; then
    python3 - "$name" "$status" <<'END' || fail "the mutant was not rejected"
import json, sys
name, status = sys.argv[1], int(sys.argv[2])
change = json.load(open("mutant.json"))
output = open("eqcheck.out").read()
if status not in (1, 2):
    sys.exit(f"eqcheck {name}: exit {status} on the mutant")
found = []
if status == 1:
    report = json.load(open("report.json"))
    found = [difference["candidate"] for difference in report["comparison"]["differences"]
             if difference["candidate"] in change["pins"]]
if found:
    print(f"eqcheck {name}: the mutant differs at {found[0]}")
elif f"suspect: {change['instance']} (" in output:
    print(f"eqcheck {name}: the mutant is rejected with {change['instance']} as the suspect")
else:
    sys.exit(f"eqcheck {name}: no difference at {', '.join(change['pins'])} and no suspect {change['instance']}")
END
    passed=1
    exit 0
fi

if [ "$status" -ne 0 ]; then
    grep -E 'diagnosis|difference' eqcheck.out | head -8 >&2 || true
    exit 1
fi

# A pass counts only with the report's own verdict and the drops accounted for
python3 - "$name" "$physical" <<'END' || fail "the report does not confirm the pass"
import json, sys
report = json.load(open("report.json"))
dropped = report["counted"]["instances_dropped"]
expected = [0, int(sys.argv[2])]
if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0:
    sys.exit(f"report verdict {report['verdict']}, exit {report['exit_code']}")
if dropped != expected:
    sys.exit(f"instances dropped {dropped}, tap and filler cells {expected}")
print(f"eqcheck {sys.argv[1]}: {report['comparison']['compare_points_compared']} points compared, "
      f"{dropped[1]} tap and filler cells dropped, {report['resources']['wall_s']:.0f} s, "
      f"{report['resources']['peak_rss_mb']} MB")
END
passed=1
