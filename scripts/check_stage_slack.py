#!/usr/bin/env python3
"""Fails on negative setup slack of a flow stage unless signoff/pending lists it."""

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


def main():
    if len(sys.argv) != 4:
        print("usage: check_stage_slack.py STAGE REPORT PENDING")
        return 2
    stage, report, pending = sys.argv[1:]
    text = pathlib.Path(report).read_text()
    found = re.findall(r"^wns max (\S+)", text, re.M)
    if not found:
        print(f"FAIL {stage}: no 'wns max' line in {report}")
        return 1
    wns = float(found[-1])
    key = f"flow_setup_{stage}"
    if wns >= 0:
        print(f"PASS {stage}: setup WNS {wns:.2f} ps")
        return 0
    listed = pending_keys(pending).get(key)
    if listed:
        print(f"PENDING {stage}: setup WNS {wns:.2f} ps, listed as {key}: {listed}")
        return 0
    print(f"FAIL {stage}: setup WNS {wns:.2f} ps and {pending} has no row {key}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
