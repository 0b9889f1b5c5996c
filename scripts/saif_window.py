#!/usr/bin/env python3
"""Turn the power harness's SAIF files for one window into a table of net activity."""

import argparse
import re
import sys

NET = re.compile(
    r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
HEADER = re.compile(
    r'^\((SAIFVERSION "[^"]*"|DIRECTION "[^"]*"|PROGRAM_NAME "[^"]*"|DIVIDER / )\)$')


class SaifError(Exception):
    pass


def read_saif(path):
    """Yield (scope, kind, values) for the duration, time scale and nets of one file, as
    Verilator writes it. A line of any other form is an error."""
    scope = []
    blocks = []
    with open(path, encoding="ascii") as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("//") or line == "(SAIFILE":
                continue
            if line == "(NET":
                blocks.append("net")
                continue
            if line.startswith("(INSTANCE "):
                scope.append(line[len("(INSTANCE "):].strip())
                blocks.append("instance")
                continue
            if line == ")":
                if blocks and blocks.pop() == "instance":
                    scope.pop()
                continue
            match = NET.match(line)
            if match:
                yield tuple(scope), "net", (match.group(1), int(match.group(3)), int(match.group(4)))
                continue
            match = re.match(r"^\(DURATION (\d+)\)$", line)
            if match:
                yield (), "duration", int(match.group(1))
                continue
            match = re.match(r"^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$", line)
            if match:
                yield (), "timescale", f"{match.group(1)}{match.group(2)}"
                continue
            if HEADER.match(line):
                continue
            raise SaifError(f"{path}:{number}: unparsed line: {line[:80]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("activity", help="NAME.saif from the harness")
    parser.add_argument("start", help="NAME.start.saif from the harness")
    parser.add_argument("output", help="table of the window's net activity")
    parser.add_argument("--scope", default="TOP/khojak_pcg_tb/dut",
                        help="the design's instance path in the harness's files")
    parser.add_argument("--clock", default="clk", help="clock port, for the cycle count")
    arguments = parser.parse_args()
    scope = tuple(arguments.scope.split("/"))

    # The writer counts from time zero, so its file charges everything before the window
    # as low time and one toggle to every bit that is 1 at the opening. The START file
    # holds exactly those toggles and the opening time, and both are taken off.
    offsets = {}
    opened = None
    for where, kind, values in read_saif(arguments.start):
        if kind == "duration":
            opened = values
        elif kind == "net" and where == scope:
            name, high, toggles = values
            if high:
                raise SaifError(f"{arguments.start}: {name} has high time at the opening")
            offsets[name] = toggles
    if opened is None or not offsets:
        raise SaifError(f"{arguments.start}: no duration or no nets in {arguments.scope}")

    closed = None
    timescale = None
    rows = []
    clock_toggles = None
    for where, kind, values in read_saif(arguments.activity):
        if kind == "duration":
            closed = values
        elif kind == "timescale":
            timescale = values
        elif where == scope:
            name, high, toggles = values
            if name not in offsets:
                raise SaifError(f"{arguments.start}: no entry for {name}")
            if closed is None:
                raise SaifError(f"{arguments.activity}: nets before the duration")
            toggles -= offsets[name]
            if toggles < 0 or high > closed - opened:
                raise SaifError(f"{name}: {toggles} toggles, high for {high} of {closed - opened}")
            if name == arguments.clock:
                clock_toggles = toggles
            # OpenROAD prints a bus bit (ld_data[3]) and an escaped name (u_x.sig[3])
            # without backslashes
            rows.append(name.replace("\\", "") + f" {high} {toggles}")

    if closed is None or timescale is None or not rows:
        raise SaifError(f"{arguments.activity}: no duration, time scale or nets in {arguments.scope}")
    if clock_toggles is None:
        raise SaifError(f"{arguments.activity}: no {arguments.clock} in {arguments.scope}")

    with open(arguments.output, "w", encoding="ascii") as out:
        out.write(f"duration {closed - opened} {timescale}\n")
        out.write("\n".join(rows) + "\n")
    print(f"{arguments.output}: {closed - opened} x {timescale}, "
          f"{clock_toggles // 2} cycles of {arguments.clock}, {len(rows)} nets")


if __name__ == "__main__":
    try:
        main()
    except (SaifError, OSError) as error:
        print(f"saif_window: {error}", file=sys.stderr)
        sys.exit(1)
