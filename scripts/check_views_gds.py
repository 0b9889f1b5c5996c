"""Checks that the hand-off GDS holds the block with every cell and memory of its netlist.

usage: check_views_gds.py GDS NETLIST
"""
import re
import sys
from collections import Counter

import klayout.db as db

MEMORY = re.compile(r"^fakeram\w*$")


def netlist_masters(path):
    counts = Counter()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                counts[match.group(1)] += 1
    return counts


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    gds_path, netlist_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds_path)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["khojak_pcg"]:
        print(f"FAIL views-gds: top cells {tops}, expected khojak_pcg alone")
        return 1
    top = layout.cell("khojak_pcg")

    placed = Counter(instance.cell.name for instance in top.each_inst())
    wanted = netlist_masters(netlist_path)
    memories = {name: count for name, count in wanted.items() if MEMORY.match(name)}
    if not memories:
        faults.append("the netlist has no memory instance")
    for name, count in sorted(wanted.items()):
        if placed.get(name, 0) != count:
            faults.append(f"{name}: {placed.get(name, 0)} instances in the GDS, {count} in the netlist")

    # Every cell but the memories must carry its layout. The kit draws no memory, so
    # those cells are empty and are read as black boxes, as the sign-off reads them.
    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and cell.child_cells() == 0:
            empty.append(name)
    for name in empty:
        if not MEMORY.match(name):
            faults.append(f"{name} has no layout")

    for fault in faults:
        print(f"gds fault: {fault}")
    summary = ", ".join(f"{count} {name}" for name, count in sorted(memories.items()))
    print(f"gds: top khojak_pcg, {sum(placed.values())} instances of {len(placed)} cells "
          f"({sum(wanted.values())} of them in the netlist); "
          f"memories {summary} (empty: {', '.join(name for name in empty if MEMORY.match(name)) or 'none'})")
    if faults:
        print(f"FAIL views-gds: {len(faults)} faults")
        return 1
    print("PASS views-gds: every cell and memory of the netlist is in the GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
