#!/usr/bin/env python3
"""Fails on negative setup or hold slack of a flow stage unless signoff/pending lists it."""

import pathlib
import re
import sys


def pending_keys(path):
    keys = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


def last_figure(text, patterns):
    for pattern in patterns:
        found = re.findall(pattern, text, re.M)
        if found:
            return float(found[-1])
    return None


def main():
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "--hold"):
        print("usage: check_stage_slack.py STAGE REPORT PENDING [--hold]")
        return 2
    stage, report, pending = sys.argv[1:4]
    checks = [("setup", [r"^worst slack max (\S+)", r"^wns max (\S+)"])]
    if len(sys.argv) == 5:
        checks.append(("hold", [r"^worst slack min (\S+)"]))

    text = pathlib.Path(report).read_text()
    listed = pending_keys(pending)
    failed = False
    for kind, patterns in checks:
        slack = last_figure(text, patterns)
        if slack is None:
            print(f"FAIL {stage}: no {kind} slack line in {report}")
            failed = True
            continue
        key = f"flow_{kind}_{stage}"
        if slack >= 0:
            print(f"PASS {stage}: {kind} slack {slack:.2f} ps")
        elif key in listed:
            print(f"PENDING {stage}: {kind} slack {slack:.2f} ps, listed as {key}: {listed[key]}")
        else:
            print(f"FAIL {stage}: {kind} slack {slack:.2f} ps and {pending} has no row {key}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
