#!/usr/bin/env python3
"""Compare the chip-facing abstract of two releases: the LEF's outline and pins (name,
direction, use, layer and shapes, so position and order along each edge), and the macro
placement (instance, master, origin and orientation) of their final DEFs. Prints each
difference and exits 1 if there is any.
usage: scripts/compare_abstract.py OLD.lef NEW.lef OLD.def NEW.def
"""
import re
import sys


def lef_view(path):
    size, pins, pin, layer = None, {}, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(words[1:5])))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
    if size is None or not pins:
        sys.exit(f"{path}: no SIZE or no PIN found")
    return size, pins


def macro_places(path):
    places, inside = {}, False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s.*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and (match := pattern.match(line)):
            places[match.group(1)] = match.groups()[1:]
    if not places:
        sys.exit(f"{path}: no macro found")
    return places


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    old_lef, new_lef, old_def, new_def = sys.argv[1:]
    differences = []
    old_size, old_pins = lef_view(old_lef)
    new_size, new_pins = lef_view(new_lef)
    if old_size != new_size:
        differences.append(f"outline {old_size} became {new_size}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            differences.append(f"pin {name} is gone")
        elif name not in old_pins:
            differences.append(f"pin {name} is new")
        elif old_pins[name] != new_pins[name]:
            differences.append(f"pin {name}: {old_pins[name]} became {new_pins[name]}")
    old_places = macro_places(old_def)
    new_places = macro_places(new_def)
    for name in sorted(set(old_places) | set(new_places)):
        if old_places.get(name) != new_places.get(name):
            differences.append(f"macro {name}: {old_places.get(name)} became {new_places.get(name)}")
    for line in differences[:40]:
        print(line)
    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    print(f"abstract: outline {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins with {shapes} shapes, "
          f"{len(new_places)} macros; {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
