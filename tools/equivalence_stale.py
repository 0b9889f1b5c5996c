#!/usr/bin/env python3
"""Judge the negative test of an ECO's equivalence from eqcheck's report.json.

The start's netlist against the patched RTL must end on a difference (exit 1), and at
least one difference must be an output that OUTPUTS (a regular expression over the port
bit names, such as 'res_data\\[([4-9]|1[0-2])\\]') names: a point where the change shows.
A pass, another exit or a difference elsewhere only fails the test.
usage: tools/equivalence_stale.py REPORT_JSON OUTPUTS
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 3 or not sys.argv[2]:
        sys.exit(__doc__)
    report = json.load(open(sys.argv[1]))
    outputs = re.compile(sys.argv[2])
    differences = report["comparison"]["differences"]
    names = sorted({d[side] for d in differences for side in ("golden", "candidate") if side in d})
    expected = [name for name in names if outputs.fullmatch(name)]
    print(f"eqcheck stale: verdict {report['verdict']}, exit {report['exit_code']}, "
          f"{len(differences)} differences at {', '.join(names) or 'no point'}")
    if report["exit_code"] != 1 or report["verdict"] != "NOT-EQUIVALENT":
        sys.exit("eqcheck stale: the check did not end on a difference")
    if not expected:
        sys.exit(f"eqcheck stale: no difference at an output that {sys.argv[2]} names")
    print(f"eqcheck stale: the start's netlist differs from the patched RTL where the change shows ({expected[0]})")


if __name__ == "__main__":
    main()
