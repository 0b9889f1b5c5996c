#!/usr/bin/env python3
"""Splice the changed nets of a metal-only change into the start's DEF.

The routing session holds every other net as special wiring, so only the NETS entries of the
changed nets are taken from its DEF. Every other line of the start stays as it was; new nets
go to the end of NETS, whose count is raised to match.
"""

import argparse
import re
import sys

PIN = re.compile(r"\( \S+ \S+ \)")


def net_section(lines):
    """Index of the NETS line, of END NETS, and each entry's name and line range."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        raise ValueError("no NETS section")
    entries = {}
    order = []
    i = start + 1
    while not lines[i].startswith("END NETS"):
        fields = lines[i].split()
        if len(fields) < 2 or fields[0] != "-":
            raise ValueError(f"line {i + 1}: expected a net entry, read {lines[i].strip()[:60]!r}")
        name = fields[1]
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if lines[i].startswith("END NETS"):
                raise ValueError(f"net {name} has no end")
        entries[name] = (first, i + 1)
        order.append(name)
        i += 1
    return start, i, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        sys.exit("splice: the list of changed nets is empty")
    with open(args.start) as handle:
        start = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    try:
        start_nets, start_end, start_entries, _ = net_section(start)
        _, _, routed_entries, _ = net_section(routed)
    except ValueError as error:
        sys.exit(f"splice: {error}")

    replaced = {}
    added = []
    for name in changed:
        if name not in routed_entries:
            sys.exit(f"splice: {name} is missing from the routing session's DEF")
        first, last = routed_entries[name]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry) and len(PIN.findall("".join(entry))) > 1:
            sys.exit(f"splice: {name} has no wiring in the routing session's DEF")
        if name in start_entries:
            replaced[start_entries[name][0]] = (name, entry)
        else:
            added.append(entry)

    header = start[start_nets].split()
    if len(header) != 3 or header[2] != ";":
        sys.exit(f"splice: can't read the NETS line {start[start_nets].strip()!r}")
    count = int(header[1]) + len(added)

    output = start[:start_nets] + [f"NETS {count} ;\n"]
    i = start_nets + 1
    while i < start_end:
        if i in replaced:
            output.extend(replaced[i][1])
            i = start_entries[replaced[i][0]][1]
        else:
            output.append(start[i])
            i += 1
    for entry in added:
        output.extend(entry)
    output.extend(start[start_end:])

    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(replaced)} nets of the start replaced, {len(added)} new nets added, "
          f"{len(start) - (start_end - start_nets)} lines outside NETS unchanged")


if __name__ == "__main__":
    main()
