#!/usr/bin/env python3
"""Lists the logic that a functional ECO copies from a new synthesis into a layout.

Every register of the new netlist that the layout lacks, and every register named in the
change list, takes the fan-in cone of its D pin from the new netlist. A cone ends at
registers, clock gates, memories and ports, which the layout already holds under the same
names. The result is a table for the layout's ECO script: the cells to add, their
connections, and the D pins and clocks to join.

usage: eco_cones.py NEW.v LAYOUT.v CHANGED.txt LEF... > cones.tsv
"""

import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFFHQN|SDFH)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


def lef_outputs(paths):
    """Output pin names of each master, from the LEF files."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the port names."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            for name in re.findall(r"([A-Za-z_\\][^\s,\[\]]*)\s*(?:,|$)", statement.split(None, 1)[1].replace("]", "] ")):
                ports.add(name)
            continue
        if head in ("wire", "assign"):
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: can't read statement: {statement[:80]}")
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text):
            net = net.replace(" ", "").replace("\n", "")
            if net.startswith("{"):
                # A bus pin: the concatenation lists its bits from the highest
                bits = net.strip("{}").split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net
        instances[name.lstrip("\\")] = (master, pins)
    return instances, ports


def base_name(register):
    """A register's name without the cell kind that synthesis appends."""
    return register.split("$", 1)[0]


def main():
    new_path, layout_path, changed_path = sys.argv[1:4]
    outputs = lef_outputs(sys.argv[4:])
    new, _ = read_netlist(new_path)
    layout, _ = read_netlist(layout_path)

    def is_output(master, pin):
        if master not in outputs:
            raise SystemExit(f"no LEF for {master}")
        return pin in outputs[master]

    # Drivers of every net of the new netlist
    driver = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = (name, pin)

    # Boundary cells pair by name; registers by name without their kind
    layout_registers = {}
    for name, (master, _) in layout.items():
        if REGISTER.match(master):
            key = base_name(name)
            if key in layout_registers:
                raise SystemExit(f"two layout registers share the name {key}")
            layout_registers[key] = name

    changed = {}
    for line in open(changed_path):
        line = line.split("#", 1)[0].strip()
        if line:
            register, reason = line.split(None, 1)
            changed[register] = reason

    targets = []
    for name, (master, _) in sorted(new.items()):
        if not REGISTER.match(master):
            continue
        key = base_name(name)
        if key not in layout_registers:
            targets.append((name, "new"))
        elif key in changed:
            targets.append((name, "changed"))
    found = {base_name(name) for name, _ in targets}
    for register in changed:
        if register not in found:
            raise SystemExit(f"changed register {register} is not in both netlists")

    def boundary(net):
        """The layout's end of a net that a cone reads, or None where the cone goes on."""
        if net not in driver:
            return f"port {net}"
        name, pin = driver[net]
        master = new[name][0]
        if REGISTER.match(master):
            key = base_name(name)
            if key in layout_registers:
                return f"pin {layout_registers[key]} {pin}"
            return f"new {name} {pin}"
        if CLOCK_GATE.match(master) or master.startswith("fakeram"):
            if name not in layout:
                raise SystemExit(f"{name} ({master}) is not in the layout")
            return f"pin {name} {pin}"
        return None

    # Cone of each target, cells shared between cones listed once with every user
    users = defaultdict(list)
    order = []
    for register, _ in targets:
        stack = [new[register][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or boundary(net) is not None:
                continue
            seen.add(net)
            cell = driver[net][0]
            if not users[cell]:
                order.append(cell)
            if register not in users[cell]:
                users[cell].append(register)
            master, pins = new[cell]
            for pin, input_net in pins.items():
                if not is_output(master, pin):
                    stack.append(input_net)

    # The table: cells, then the nets their inputs read, then the registers
    print("# generated by scripts/eco_cones.py from", new_path, "and", layout_path)
    for cell in order:
        master, pins = new[cell]
        readers = ",".join(base_name(user) for user in users[cell])
        print(f"cell\t{cell}\t{master}\t{readers}")
    for cell in order:
        master, pins = new[cell]
        for pin, net in sorted(pins.items()):
            end = None if is_output(master, pin) else boundary(net)
            print(f"connect\t{cell}\t{pin}\t{net}\t{end or 'cone'}")
    for register, kind in targets:
        master, pins = new[register]
        clock_gate = driver[pins["CLK"]][0]
        d_end = boundary(pins["D"]) or "cone"
        if kind == "new":
            print(f"register\t{register}\t{master}\t{pins['D']}\t{d_end}\t{pins['QN']}\t{clock_gate}")
        else:
            reason = changed[base_name(register)]
            print(f"rewire\t{layout_registers[base_name(register)]}\t{pins['D']}\t{d_end}\t{reason}")
    # Every register that a new register reaches through logic must be a target, or a
    # changed register is missing from the list
    readers = defaultdict(list)
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if not is_output(master, pin):
                readers[net].append(name)
    for register, kind in targets:
        if kind != "new":
            continue
        stack = [new[register][1]["QN"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name in readers[net]:
                master, pins = new[name]
                if REGISTER.match(master):
                    if base_name(name) not in found:
                        raise SystemExit(f"{register} reaches {name}, which is not in the change list")
                elif CLOCK_GATE.match(master) or master.startswith("fakeram"):
                    raise SystemExit(f"{register} reaches {name} ({master})")
                else:
                    stack.extend(net for pin, net in pins.items() if is_output(master, pin))


if __name__ == "__main__":
    main()
