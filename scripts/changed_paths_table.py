#!/usr/bin/env python3
"""Table of the worst slack through each changed net, release 2.0 against the change, from
the tables that make metal-changed-paths writes (start_slow_max.tsv and the like)."""

import csv
import pathlib
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"changed paths: {path} holds no net")
    return {row["net"]: row for row in rows}


def main():
    folder = pathlib.Path(sys.argv[1])
    tables = {}
    for layout in ("start", "change"):
        for check in ("slow_max", "fast_min"):
            tables[layout, check] = read(folder / f"{layout}_{check}.tsv")
    nets = list(tables["change", "slow_max"])
    print(f"{'net':<24} {'setup SS 2.0':>12} {'setup SS 2.1':>12} {'hold FF 2.0':>12} {'hold FF 2.1':>12}  endpoint (2.1, setup)")
    worst = {}
    for net in nets:
        cells = []
        for check in ("slow_max", "fast_min"):
            for layout in ("start", "change"):
                row = tables[layout, check].get(net)
                if row is None:
                    sys.exit(f"changed paths: {net} is missing from the {layout} {check} table")
                cells.append(row["slack_ps"])
                if layout == "change":
                    value = float(row["slack_ps"])
                    worst[check] = min(worst.get(check, value), value)
        endpoint = tables["change", "slow_max"][net]["endpoint"]
        print(f"{net:<24} {cells[0]:>12} {cells[1]:>12} {cells[2]:>12} {cells[3]:>12}  {endpoint}")
    print(f"worst through the changed nets: setup {worst['slow_max']:+.1f} ps at SS, hold {worst['fast_min']:+.1f} ps at FF")
    if worst["slow_max"] < 0 or worst["fast_min"] < 0:
        print("FAIL changed paths: a path through the change misses")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
