#!/usr/bin/env python3
"""Judge the negative test of the ECO's equivalence from eqcheck's report.json.

Release 1.0's netlist against the patched RTL must end on a difference (exit 1), and at
least one difference must be a bit of the check field: res_data[4] to res_data[12], the
status beat's bits that the change sets. A pass, another exit or a difference elsewhere
only fails the test.
usage: tools/equivalence_stale.py REPORT_JSON
"""
import json
import re
import sys

FIELD = range(4, 13)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    report = json.load(open(sys.argv[1]))
    differences = report["comparison"]["differences"]
    names = sorted({d[side] for d in differences for side in ("golden", "candidate") if side in d})
    field = [name for name in names
             if (m := re.fullmatch(r"res_data\[(\d+)\]", name)) and int(m.group(1)) in FIELD]
    print(f"eqcheck stale: verdict {report['verdict']}, exit {report['exit_code']}, "
          f"{len(differences)} differences at {', '.join(names) or 'no point'}")
    if report["exit_code"] != 1 or report["verdict"] != "NOT-EQUIVALENT":
        sys.exit("eqcheck stale: the check did not end on a difference")
    if not field:
        sys.exit("eqcheck stale: no difference in the check field res_data[12:4]")
    print(f"eqcheck stale: release 1.0's netlist differs from the patched RTL in the check field ({field[0]})")


if __name__ == "__main__":
    main()
