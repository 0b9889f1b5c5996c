#!/usr/bin/env python3
"""Scan chain list of a khojak_pcg netlist: check it against the flops, or break a copy."""

import argparse
import re
import sys

STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_CELL = re.compile(r"^SDF")
SPARE = re.compile(r"^spare_([^_]+)_")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SCAN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;")


def plain(name):
    """Instance name without Verilog or database escapes."""
    return name.strip().replace("\\", "")


def read_netlist(path):
    """Lines, the scan_in width and every instance with its master, pins and first line."""
    with open(path) as handle:
        lines = handle.readlines()
    width = None
    instances = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = SCAN_PORT.match(line)
        if match:
            width = int(match.group(1)) + 1
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            index += 1
            continue
        first = index
        text = line
        while not text.rstrip().endswith(";"):
            index += 1
            if index == len(lines):
                raise SystemExit(f"{path}: instance at line {first + 1} never ends")
            text += lines[index]
        name = plain(match.group(2))
        if name in instances:
            raise SystemExit(f"{path}: instance {name} appears twice")
        instances[name] = {
            "master": match.group(1),
            "pins": {pin: net.strip() for pin, net in PIN.findall(text)},
            "line": first,
            "last": index,
        }
        index += 1
    if width is None:
        raise SystemExit(f"{path}: no scan_in port")
    return lines, width, instances


def read_chains(path):
    """Chain lists from the flow's scan file, in order from scan_in."""
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise SystemExit(f"{path}:{number}: not a chain entry: {line.rstrip()}")
            entries.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2]), number))
    chains = {}
    for chain, rows in entries.items():
        rows.sort()
        positions = [position for position, _, _ in rows]
        if positions != list(range(len(rows))):
            raise SystemExit(f"{path}: positions of chain {chain} are not 0 to {len(rows) - 1}")
        chains[chain] = [name for _, name, _ in rows]
    return chains


def check(arguments):
    lines, width, instances = read_netlist(arguments.netlist)
    chains = read_chains(arguments.scan)
    errors = []

    if sorted(chains) != list(range(width)):
        errors.append(f"chains in the scan file are {sorted(chains)}, the netlist has {width} scan inputs")

    seen = {}
    for chain in sorted(chains):
        for position, name in enumerate(chains[chain]):
            if name in seen:
                errors.append(f"{name} is on chain {seen[name][0]} at {seen[name][1]} and on chain {chain} at {position}")
                continue
            seen[name] = (chain, position)
            instance = instances.get(name)
            if instance is None:
                errors.append(f"chain {chain} position {position}: {name} is not in the netlist")
            elif not SCAN_CELL.match(instance["master"]):
                errors.append(f"chain {chain} position {position}: {name} is a {instance['master']}")

    flops = {name for name, instance in instances.items() if STATE_CELL.match(instance["master"])}
    state_lines = sum(1 for line in lines if STATE_CELL.match(line.lstrip()))
    if state_lines != len(flops):
        errors.append(f"{state_lines} lines of the netlist start with a flop or latch, {len(flops)} were read")

    # Spare flops stay off the chains, their clock pin on their cluster's tie net
    spares = {name for name in flops if SPARE.match(name)}
    for name in sorted(spares):
        cluster = SPARE.match(name).group(1)
        clock = instances[name]["pins"].get("CLK")
        if name in seen:
            errors.append(f"spare flop {name} is on chain {seen[name][0]}")
        if clock is None or plain(clock) != f"spare_{cluster}_tied":
            errors.append(f"spare flop {name} has its clock pin on {clock}, not on spare_{cluster}_tied")
    flops -= spares
    missing = sorted(flops - set(seen))
    for name in missing[:20]:
        errors.append(f"{name} ({instances[name]['master']}) is on no chain")
    if len(missing) > 20:
        errors.append(f"{len(missing) - 20} more flops are on no chain")

    lengths = [len(chains.get(chain, [])) for chain in range(width)]
    print(f"netlist {arguments.netlist}: {len(flops)} functional flops, {width} scan inputs; "
          f"{len(spares)} spare flops apart, on no chain, clock pins tied")
    print(f"scan file {arguments.scan}: {len(seen)} flops in {len(chains)} chains")
    print("lengths " + " ".join(str(length) for length in lengths))
    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            for length in lengths:
                handle.write(f"{length:x}\n")
    if arguments.positions:
        write_positions(arguments.positions, arguments.scan, chains)
    for error in errors:
        print("error: " + error)
    if errors:
        print(f"SCAN LIST FAIL ({len(errors)} errors)")
        return 1
    print("SCAN LIST PASS")
    return 0


def write_positions(path, scan, chains):
    """Testbench task that hands every flop's QN, in chain order, to check_flop."""
    with open(path, "w") as handle:
        handle.write(f"// Flops of {scan} in chain order, written by scripts/scan_chains.py\n")
        handle.write("task automatic check_positions();\n")
        for chain in sorted(chains):
            for position, name in enumerate(chains[chain]):
                handle.write(f"    check_flop({chain}, {position}, dut.\\{name} .QN);\n")
        handle.write("endtask\n")


def pair_of_equal_length(chains, requested):
    """Two chains of the same length, the first such pair unless given."""
    if requested:
        first, second = requested
        if len(chains[first]) != len(chains[second]):
            raise SystemExit(f"chains {first} and {second} differ in length")
        return first, second
    for first in sorted(chains):
        for second in sorted(chains):
            if second > first and len(chains[first]) == len(chains[second]):
                return first, second
    raise SystemExit("no two chains have the same length")


def reconnect(lines, flop, new):
    """Point the SI pin of one flop at another net, in place."""
    old = flop["pins"]["SI"]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(old) + r"\s*\)")
    connection = ".SI(" + new + (" " if new.startswith("\\") else "") + ")"
    replaced = 0
    for index in range(flop["line"], flop["last"] + 1):
        lines[index], count = pattern.subn(lambda _: connection, lines[index])
        replaced += count
    if replaced != 1:
        raise SystemExit(f"SI of the instance at line {flop['line'] + 1} not found")


def swap(arguments):
    """Copy of the netlist with the SI nets of two flops at the same position exchanged."""
    lines, _, instances = read_netlist(arguments.netlist)
    chains = read_chains(arguments.scan)
    first, second = pair_of_equal_length(chains, arguments.chains)
    position = arguments.position
    if position is None:
        position = len(chains[first]) // 2
    if not 0 < position < len(chains[first]):
        raise SystemExit(f"position {position} is outside chains {first} and {second}")

    flops = [instances[chains[chain][position]] for chain in (first, second)]
    nets = [flop["pins"]["SI"] for flop in flops]
    reconnect(lines, flops[0], nets[1])
    reconnect(lines, flops[1], nets[0])
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"swapped the SI nets of chains {first} and {second} at position {position}: {nets[0]} and {nets[1]}")
    return 0


def cut(arguments):
    """Copy of the netlist with the SI pin of one flop tied low."""
    lines, _, instances = read_netlist(arguments.netlist)
    chains = read_chains(arguments.scan)
    chain = max(chains) if arguments.chain is None else arguments.chain
    position = arguments.position
    if position is None:
        position = len(chains[chain]) // 2
    if not 0 < position < len(chains[chain]):
        raise SystemExit(f"position {position} is outside chain {chain}")

    flop = instances[chains[chain][position]]
    net = flop["pins"]["SI"]
    reconnect(lines, flop, "1'b0")
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"cut chain {chain} at position {position}: SI tied low instead of {net}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    checking = commands.add_parser("check", help="every flop on exactly one chain")
    checking.add_argument("netlist")
    checking.add_argument("scan")
    checking.add_argument("--lengths", help="chain lengths in hex, one a line, for the testbench")
    checking.add_argument("--positions", help="testbench include that checks every flop in chain order")
    checking.set_defaults(run=check)

    swapping = commands.add_parser("swap", help="netlist copy with two links swapped")
    swapping.add_argument("netlist")
    swapping.add_argument("scan")
    swapping.add_argument("output")
    swapping.add_argument("--chains", type=int, nargs=2, help="the first two of equal length if not given")
    swapping.add_argument("--position", type=int, help="position from scan_in, the middle if not given")
    swapping.set_defaults(run=swap)

    cutting = commands.add_parser("cut", help="netlist copy with one link broken")
    cutting.add_argument("netlist")
    cutting.add_argument("scan")
    cutting.add_argument("output")
    cutting.add_argument("--chain", type=int, help="the last chain if not given")
    cutting.add_argument("--position", type=int, help="position from scan_in, the middle if not given")
    cutting.set_defaults(run=cut)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
