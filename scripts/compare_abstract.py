#!/usr/bin/env python3
"""Compare the chip-facing abstract of two releases: the LEF's outline and pins (name,
direction, use, layer and shapes, so position and order along each edge), and the macro
placement (instance, master, origin and orientation) of their final DEFs. Prints each
difference and exits 1 if there is any.
usage: scripts/compare_abstract.py OLD.lef NEW.lef OLD.def NEW.def
       scripts/compare_abstract.py --reference REFERENCE.json NEW.lef NEW.def
       scripts/compare_abstract.py --write REFERENCE.json LEF DEF [NOTE]
The reference file holds one release's abstract, so a later release is compared with it
without that release's build.
"""
import json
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


def write_reference(path, lef, def_path, note):
    size, pins = lef_view(lef)
    places = macro_places(def_path)
    content = {
        "note": note,
        "size": list(size),
        "pins": {name: {"direction": pin["direction"], "use": pin["use"],
                        "shapes": [[layer, list(box)] for layer, box in pin["shapes"]]}
                 for name, pin in sorted(pins.items())},
        "macros": {name: list(place) for name, place in sorted(places.items())},
    }
    # One pin and one macro a line
    lines = [f' "note": {json.dumps(note)},', f' "size": {json.dumps(content["size"])},', ' "pins": {']
    lines += [f'  {json.dumps(name)}: {json.dumps(pin)},' for name, pin in content["pins"].items()]
    lines[-1] = lines[-1].rstrip(",")
    lines += [' },', ' "macros": {']
    lines += [f'  {json.dumps(name)}: {json.dumps(place)},' for name, place in content["macros"].items()]
    lines[-1] = lines[-1].rstrip(",")
    lines += [' }']
    with open(path, "w") as out:
        out.write("{\n" + "\n".join(lines) + "\n}\n")
    print(f"{path}: {len(pins)} pins, {len(places)} macros")
    return 0


def read_reference(path):
    content = json.load(open(path))
    size = tuple(content["size"])
    pins = {name: {"direction": pin["direction"], "use": pin["use"],
                   "shapes": [(layer, tuple(box)) for layer, box in pin["shapes"]]}
            for name, pin in content["pins"].items()}
    places = {name: tuple(place) for name, place in content["macros"].items()}
    if not pins or not places:
        sys.exit(f"{path}: no pin or no macro")
    return size, pins, places


def main():
    if len(sys.argv) in (5, 6) and sys.argv[1] == "--write":
        return write_reference(*sys.argv[2:5], sys.argv[5] if len(sys.argv) == 6 else "")
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    differences = []
    if sys.argv[1] == "--reference":
        reference, new_lef, new_def = sys.argv[2:]
        old_size, old_pins, old_places = read_reference(reference)
    else:
        old_lef, new_lef, old_def, new_def = sys.argv[1:]
        old_size, old_pins = lef_view(old_lef)
        old_places = macro_places(old_def)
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
