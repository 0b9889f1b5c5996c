#!/usr/bin/env python3
"""Fails on a violation in the router's DRC report unless signoff/pending lists flow_route_drc."""

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: check_route_drc.py ROUTE_LOG DRC_REPORT PENDING")
        return 2
    log, report, pending = (pathlib.Path(name) for name in sys.argv[1:])

    # The router prints its count after each pass; the last one is the result
    counts = re.findall(r"Number of violations = (\d+)\.", log.read_text())
    if not counts:
        print(f"FAIL route: no violation count in {log}")
        return 1
    count = int(counts[-1])

    # Each violation in the report starts with a line 'violation type: ...'
    listed = len(re.findall(r"^\s*violation type:", report.read_text(), re.M))
    if listed != count:
        print(f"FAIL route: the log ends with {count} violations, the report {report} lists {listed}")
        return 1

    if count == 0:
        print("PASS route: 0 DRC violations after detailed routing")
        return 0
    rows = [line for line in pending.read_text().splitlines() if line.startswith("flow_route_drc ")]
    if rows:
        print(f"PENDING route: {count} DRC violations, listed as {rows[0]}")
        return 0
    print(f"FAIL route: {count} DRC violations and {pending} has no row flow_route_drc")
    return 1


if __name__ == "__main__":
    sys.exit(main())
