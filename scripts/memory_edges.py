#!/usr/bin/env python3
"""Clock edges of each SRAM macro against the cycles its wrapper enables it, in every power window."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from saif_window import SaifError, read_saif  # noqa: E402

MASTERS = ("fakeram7_256x256", "fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32")
WINDOWS = ("full", "loading", "idle")
INSTANCE = re.compile(r"^\s*(" + "|".join(MASTERS) + r")\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
SCOPE = ("TOP", "khojak_pcg_tb", "dut")


class CheckError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


def read_macros(netlist, count):
    """Clock-pin and ce_in nets of every macro, by instance name."""
    macros = {}
    for master, name, pins in INSTANCE.findall(Path(netlist).read_text(encoding="ascii")):
        nets = {}
        for pin in ("clk", "ce_in"):
            found = re.findall(r"\.%s\(\s*(\\\S+\s|[^\s(){},]+)\s*\)" % pin, pins)
            if len(found) != 1 or re.match(r"^\d*'[bh]", found[0]):
                raise CheckError(f"{master} {plain(name)} has no single net on {pin} in {netlist}")
            nets[pin] = plain(found[0])
        macros[plain(name)] = nets
    if len(macros) != count:
        raise CheckError(f"{len(macros)} macros of {', '.join(MASTERS)} in {netlist}, not {count}")
    return macros


def read_table(path):
    with open(path, encoding="ascii") as stream:
        header = stream.readline().split()
        if len(header) != 3 or header[0] != "duration" or not header[1].isdigit():
            raise CheckError(f"{path}: no duration line")
        rows = {}
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if fields[0] in rows:
                raise CheckError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (int(fields[1]), int(fields[2]))
    return int(header[1]), rows


def start_levels(path, names):
    """Level of each net at the window's opening. The harness's start file charges one
    toggle to every bit that is 1 at that moment."""
    levels = {}
    for where, kind, values in read_saif(path):
        if kind == "net" and where == SCOPE and values[0].replace("\\", "") in names:
            levels[values[0].replace("\\", "")] = values[2]
    missing = sorted(set(names) - set(levels))
    if missing:
        raise CheckError(f"{path}: no start level for {', '.join(missing[:3])}")
    if any(level not in (0, 1) for level in levels.values()):
        raise CheckError(f"{path}: a start level is neither 0 nor 1")
    return levels


def line_of(rows, net, path):
    if net not in rows:
        raise CheckError(f"{path}: no activity line for {net}")
    return rows[net]


def rising_edges(toggles, start):
    # The end level follows from the start level and the parity of the toggles
    end = (start + toggles) % 2
    return (toggles - start + end) // 2


def measure(folder, window, macros):
    """Cycles and period of one window, whether the bench's rising clk edges lie exactly on
    the period grid, and each macro's rising clock edges and ce_in high time and runs."""
    path = folder / f"{window}.activity"
    duration, rows = read_table(path)
    clocks = ["clk"] + [nets["clk"] for nets in macros.values()]
    levels = start_levels(folder / f"{window}.start.saif", clocks)

    # The harness opens a window just after a rising clk edge and closes it on one
    clock_high, clock_toggles = line_of(rows, "clk", path)
    if levels["clk"] != 1 or clock_toggles % 2 or clock_toggles == 0:
        raise CheckError(f"{path}: clk starts at {levels['clk']} with {clock_toggles} toggles, "
                         "so the window does not lie between rising edges")
    cycles = clock_toggles // 2
    period, remainder = divmod(duration, cycles)
    if remainder:
        raise CheckError(f"{path}: {duration} steps are not {cycles} whole clk periods")

    # The bench rounds each half period to the time step. At an odd period every rising
    # edge falls half a step early or late, so a run of ce_in high may be one step off.
    exact = period % 2 == 0 and 2 * clock_high == duration

    measured = {}
    for name, nets in macros.items():
        high, toggles = line_of(rows, nets["ce_in"], path)
        edges = rising_edges(line_of(rows, nets["clk"], path)[1], levels[nets["clk"]])
        measured[name] = (edges, high, toggles // 2 + 1)
    return path, cycles, period, exact, measured


def count(netlist, folder, macro_count, reference=None):
    """Macro nets, and by window the clk cycles and each macro's rising edges and enabled
    cycles. At an odd period the enabled cycles come from the reference, a run of the same
    netlist at an even period whose windows hold the same cycles."""
    macros = read_macros(netlist, macro_count)
    table = {}
    other = None
    for window in WINDOWS:
        path, cycles, period, exact, measured = measure(folder, window, macros)
        if not exact:
            if reference is None:
                raise CheckError(f"{path}: the bench's rising clk edges are off the {period}-step grid, "
                                 "so ce_in's high time gives no exact count of cycles; "
                                 "name a run at an even period with --reference")
            other = other or count(reference / "netlist.v", reference / "saif", macro_count)
            if other[0] != macros or other[1][window][0] != cycles:
                raise CheckError(f"{path}: the run at {reference} has other macro nets or cycles")
        counts = {}
        for name, (edges, high, runs) in measured.items():
            where = f"{path}: {macros[name]['ce_in']} (ce_in of {name}) is high for {high} steps"
            if exact:
                enabled, remainder = divmod(high, period)
                if remainder:
                    raise CheckError(f"{where}, not a whole number of {period}-step cycles")
            else:
                enabled = other[1][window][1][name][1]
                if abs(high - enabled * period) > runs:
                    raise CheckError(f"{where}, more than {runs} steps from {enabled} cycles")
            counts[name] = (edges, enabled)
        table[window] = (cycles, counts)
    return macros, table, other is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="work folder of one grade's power run")
    parser.add_argument("--netlist", help="netlist the run simulated (default POWER_DIR/netlist.v)")
    parser.add_argument("--saif", help="activity folder of the run (default POWER_DIR/saif)")
    parser.add_argument("--macros", type=int, default=18, help="number of SRAM macros in the netlist")
    parser.add_argument("--reference", help="power run of the same netlist at an even period, for "
                        "the enabled cycles of a run at an odd one")
    arguments = parser.parse_args()
    power = Path(arguments.power_dir)
    reference = Path(arguments.reference) if arguments.reference else None
    macros, table, referred = count(Path(arguments.netlist or power / "netlist.v"),
                                    Path(arguments.saif or power / "saif"), arguments.macros, reference)
    cycles = {window: table[window][0] for window in WINDOWS}

    # Table
    print(f"memory edges and enabled cycles of {power}")
    if referred:
        print(f"enabled cycles from the run at {reference}, which the high time of each ce_in here "
              "matches to a step a high run")
    print(f"{'memory':<22}" + "".join(f"{window + ' edges':>15}{'enabled':>9}" for window in WINDOWS))
    print((f"{'(clk cycles)':<22}" + "".join(f"{cycles[window]:>15}{'':>9}" for window in WINDOWS)).rstrip())
    wrong = {window: [] for window in WINDOWS}
    for name in sorted(macros):
        cells = ""
        for window in WINDOWS:
            edges, enabled = table[window][1][name]
            cells += f"{edges:>15}{enabled:>9}"
            if edges != enabled or (window == "idle" and edges):
                wrong[window].append(name)
        print(f"{name.removesuffix('.u_macro'):<22}{cells}")

    if any(wrong.values()):
        idle_edges = sum(edges for edges, _ in table["idle"][1].values())
        listed = ", ".join(f"{window} ({len(names)} of {len(macros)})" for window, names in wrong.items() if names)
        print(f"FAIL memory-edges: edges differ from the enabled cycles in {listed}; "
              f"{idle_edges} edges in the {cycles['idle']} idle cycles")
        return 1
    print(f"PASS memory-edges: each of the {len(macros)} macros gets a clock edge exactly in its enabled "
          f"cycles and none in the {cycles['idle']} idle cycles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, SaifError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL memory-edges: {error}")
        sys.exit(1)
