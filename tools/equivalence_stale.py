#!/usr/bin/env python3
"""Judge the negative test of an ECO's equivalence from eqcheck's report.json.

The start's netlist against the patched RTL must fail, where the change shows. Either
eqcheck ends on a difference (exit 1) and at least one difference is a point that POINTS
(a regular expression, such as 'res_data\\[([4-9]|1[0-2])\\]') names, or it ends with no
answer (exit 2) and every compare point it leaves undecided is a register bit of the
reference that POINTS names, such as 'u_sequencer\\.status_code\\[1\\]'. The second form
serves a change that only a long run shows at the outputs, which eqcheck's search does not
reach. A pass, another exit, an undecided point elsewhere or a list it can't read fails
the test.
usage: tools/equivalence_stale.py REPORT_JSON POINTS
The reference netlist is read from in/reference.v beside the report.
"""
import json
import pathlib
import re
import sys

UNDECIDED = re.compile(r"(\d+) compare points? (?:are|is) not decided: (.*)$")
POINT = re.compile(r"(\S+?)\[(\d+)\]@\d+")


def register_names(reference):
    """Instance name of each register cell of the reference, to the name of its output."""
    text = reference.read_text()
    names = {}
    for match in re.finditer(r"\\\$dff\w*\s+#\(.*?\)\s+(\S+)\s+\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(([^()]*)\)", match.group(2))
        if output:
            names[match.group(1)] = output.group(1).strip().lstrip("\\").strip()
    return names


def undecided_points(report, reference):
    hint = report.get("hints", "")
    match = UNDECIDED.search(hint)
    if not match:
        sys.exit(f"eqcheck stale: can't read the undecided points from the report's hints: {hint!r}")
    count, listed = int(match.group(1)), match.group(2).strip()
    points = POINT.findall(listed)
    if len(points) != count or "more" in listed:
        sys.exit(f"eqcheck stale: the report lists {len(points)} of {count} undecided points: {listed!r}")
    registers = register_names(reference)
    named = []
    for instance, bit in points:
        if instance not in registers:
            sys.exit(f"eqcheck stale: {instance} is no register of {reference}")
        named.append(f"{registers[instance]}[{bit}]")
    return named


def main():
    if len(sys.argv) != 3 or not sys.argv[2]:
        sys.exit(__doc__)
    path = pathlib.Path(sys.argv[1])
    report = json.load(open(path))
    points = re.compile(sys.argv[2])
    verdict, status = report["verdict"], report["exit_code"]

    if status == 1 and verdict == "NOT-EQUIVALENT":
        differences = report["comparison"]["differences"]
        names = sorted({d[side] for d in differences for side in ("golden", "candidate") if side in d})
        expected = [name for name in names if points.fullmatch(name)]
        print(f"eqcheck stale: verdict {verdict}, exit {status}, "
              f"{len(differences)} differences at {', '.join(names) or 'no point'}")
        if not expected:
            sys.exit(f"eqcheck stale: no difference at a point that {sys.argv[2]} names")
        print(f"eqcheck stale: the start's netlist differs from the patched RTL where the change shows ({expected[0]})")
    elif status == 2 and verdict == "INCONCLUSIVE":
        named = undecided_points(report, path.parent / "in" / "reference.v")
        print(f"eqcheck stale: verdict {verdict}, exit {status}, undecided: {', '.join(named) or 'no point'}")
        if not named:
            sys.exit("eqcheck stale: no answer, and no undecided point to place it")
        elsewhere = [name for name in named if not points.fullmatch(name)]
        if elsewhere:
            sys.exit(f"eqcheck stale: undecided points that {sys.argv[2]} does not name: {', '.join(elsewhere)}")
        print(f"eqcheck stale: the start's netlist fails the check, and the only points left undecided "
              f"are where the change shows ({', '.join(named)})")
    else:
        sys.exit(f"eqcheck stale: verdict {verdict}, exit {status}: the check did not end on a difference "
                 f"or an undecided point")


if __name__ == "__main__":
    main()
