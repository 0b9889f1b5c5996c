# PNG of a placed or routed DEF drawn with KLayout's Python module: cells coloured by unit, or the clock tree
# usage: $PYTHON_EXE scripts/layout_picture.py {units,clock} DEF PNG [--width PX] [--arrivals TSV]
#        $PYTHON_EXE scripts/layout_picture.py eco ECO_DEF PNG --start START_DEF [--zoom]
#        $PYTHON_EXE scripts/layout_picture.py metal CHANGED_DEF PNG --start START_DEF

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEF_FILES = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
    "fakeram7_256x32.lef",
]

# Units by the first level of the flop names
UNITS = [
    ("ports", "Load and result ports", 0xE69F00, r"u_(load|result)_port|u_reset_\w+"),
    ("lanes", "Lane array", 0x0072B2, r"u_lane_array"),
    ("vector", "Vector unit", 0x009E73, r"u_vector_unit"),
    ("dot", "Dot and divide", 0xD55E00, r"u_dot_divide|u_step_broadcast"),
    ("sequencer", "Sequencer", 0xCC79A7, r"u_sequencer"),
    ("memory", "Memory wrappers", 0x8C6D31, r"u_(coupling|landmark_inverse|camera_block|vector)_\d+|u_observation_list"),
]
UNIT_PATTERNS = [(key, re.compile(pattern + "$")) for key, _, _, pattern in UNITS]

GREYS = [
    ("repair", "Repair buffers", 0x9A9A9A),
    ("clock", "Clock buffers and gates", 0x3C3C3C),
    ("fill", "Fill, decap and tap cells", 0xE6E6E6),
]
UNLABELLED = 0xC8C8C8
MACRO_LINE = 0x202020
MACRO_FILL = 0xFAFAFA
TEXT = 0x000000
BACKGROUND = "#ffffff"

# Macro groups, labelled inside each macro
MACRO_GROUPS = [
    (r"u_coupling_(\d+)", "coupling block {}"),
    (r"u_landmark_inverse_(\d+)", "landmark inverse {}"),
    (r"u_camera_block_(\d+)", "camera block {}"),
    (r"u_vector_(\d+)", "camera vector {}"),
    (r"u_observation_list()", "observation list"),
]

FILL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")
REPAIR_NAME = re.compile(r"(rebuffer|hold|load_slew)\d+$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# LEF: sizes, block class and pin centres and directions
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "block": False, "pins": {}, "directions": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    master["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master["directions"][pin] = words[1]
                elif words[0] == "RECT" and pin and pin not in master["pins"]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    master["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# DEF: outline, components, pins and the connections of every net (routing skipped)
def read_def(path, masters):
    design = {"path": path, "units": 1000.0, "die": None, "components": {}, "pins": {}, "nets": []}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(word) for word in re.findall(r"-?\d+", stripped)]
                    design["die"] = [value / design["units"] for value in numbers[:4]]
                elif stripped.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "NETS":
                if stripped.startswith("- "):
                    statement = [stripped]
                    routing = False
                elif stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW")):
                    routing = True
                elif statement and not routing:
                    statement.append(stripped)
                if statement and stripped.endswith(";"):
                    add_net(design, statement)
                    statement = []
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            if statement and stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    add_component(design, text, masters)
                else:
                    add_pin(design, text)
    if design["die"] is None or not design["components"]:
        sys.exit(f"{path}: no DIEAREA or no COMPONENTS")
    return design


def add_component(design, text, masters):
    words = text.split()
    name, master = words[1], words[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            place = words.index(status)
            x, y = float(words[place + 2]), float(words[place + 3])
            orient = words[place + 5]
            break
    else:
        return
    if master not in masters:
        sys.exit(f"no LEF for {master} of {name}")
    units = design["units"]
    design["components"][name] = (master, x / units, y / units, orient if orient in ORIENTS else "N")


def add_pin(design, text):
    words = text.split()
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    if match:
        units = design["units"]
        design["pins"][words[1]] = (float(match.group(2)) / units, float(match.group(3)) / units)


def add_net(design, statement):
    text = " ".join(statement)
    words = text.split()
    connections = re.findall(r"\( (\S+) (\S+) \)", text)
    use = re.search(r"\+ USE (\w+)", text)
    design["nets"].append((words[1], use.group(1) if use else "SIGNAL", connections))


# Cell outline and pin position in microns, after the DEF orientation
def outline(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_position(design, masters, name, pin):
    if name == "PIN":
        return design["pins"].get(pin)
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    px, py = masters[master]["pins"].get(pin, (width / 2, height / 2))
    if orient == "S":
        px, py = width - px, height - py
    elif orient == "FN":
        px = width - px
    elif orient == "FS":
        py = height - py
    elif orient in ("E", "W", "FE", "FW"):
        px, py = height / 2, width / 2
    return x + px, y + py


# Cell classes: fill, macro, clock, repair, or a unit from the name or the netlist
def classify(design, masters):
    classes = {}
    clock_drivers = set()
    for _, use, connections in design["nets"]:
        if use != "CLOCK":
            continue
        for instance, pin in connections:
            if instance != "PIN" and is_output(design, masters, instance, pin):
                clock_drivers.add(instance)
    for name, (master, _, _, _) in design["components"].items():
        if masters[master]["block"]:
            classes[name] = "macro"
        elif FILL_MASTER.match(master):
            classes[name] = "fill"
        elif name in clock_drivers or master.startswith("ICG"):
            classes[name] = "clock"
        elif REPAIR_NAME.match(name):
            classes[name] = "repair"
    units = propagate_units(design, masters, classes)
    return classes, units


def is_output(design, masters, instance, pin):
    master = design["components"].get(instance, (None,))[0]
    return master is not None and masters[master]["directions"].get(pin) == "OUTPUT"


def unit_of_name(name):
    if "." not in name:
        return None
    head = name.split(".")[0]
    for key, pattern in UNIT_PATTERNS:
        if pattern.match(head):
            return key
    return None


# Synthesis flattens the design and keeps the hierarchy only in register names, so
# every other cell takes the unit that most of its nearest named neighbours have,
# ring by ring through the netlist. Clock, scan and high-fanout nets are left out
# because they join units that share no logic.
def propagate_units(design, masters, classes):
    units = {}
    for name in design["components"]:
        if classes.get(name) in ("fill", "macro", "clock"):
            continue
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
    neighbours = collections.defaultdict(list)
    for _, use, connections in design["nets"]:
        if use != "SIGNAL" or len(connections) > 48:
            continue
        members = [instance for instance, pin in connections
                   if instance != "PIN" and pin not in ("SI", "SE", "CLK")
                   and classes.get(instance) not in ("fill", "macro", "clock")]
        for instance in members:
            neighbours[instance].extend(other for other in members if other != instance)
    frontier = set(units)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in units:
                    votes[other][units[name]] += 1
        for name, counter in votes.items():
            units[name] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
        frontier = set(votes)
    return units


# Drawing: one layer a colour, shapes in database units of 1 nm
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.styles = {}
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, hollow=False):
        key = (fill, frame, hollow)
        if key not in self.styles:
            index = self.layout.layer(len(self.styles) + 1, 0)
            self.styles[key] = index
            self.layers.append((index, fill, frame if frame is not None else fill, hollow))
        return self.styles[key]

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def line(self, layer, points, width):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width)
        path.round = False
        self.top.shapes(layer).insert(path)

    # Text of the given height in um, anchored by its bottom left, centre or right
    def text(self, layer, string, x, y, height, anchor="left", rotate=False):
        region = self.font.text(string, self.layout.dbu, height / self.font.dheight())
        box = region.bbox()
        if anchor == "centre":
            shift = (-box.center().x, -box.center().y)
        elif anchor == "right":
            shift = (-box.right, -box.bottom)
        else:
            shift = (-box.left, -box.bottom)
        region.move(*shift)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.move(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
        self.top.shapes(layer).insert(region)

    def text_width(self, string, height):
        region = self.font.text(string, self.layout.dbu, height / self.font.dheight())
        return region.bbox().width() * self.layout.dbu

    def save(self, path, area, width, note, target="make pictures"):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, hollow in self.layers:
            props = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = 1 if hollow else 0
            props.width = 1
            view.insert_layer(view.end_layers(), props)
        height = int(round(width * area.height() / area.width()))
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)
        label_png(path, "Comment", f"Generated by scripts/layout_picture.py ({target}) from {note}")


# A text chunk after the header, so the picture names its generator
def label_png(path, key, text):
    with open(path, "rb") as picture:
        data = picture.read()
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 4 + 4 + 13 + 4
    with open(path, "wb") as picture:
        picture.write(data[:header_end] + chunk + data[header_end:])


def stage_name(design):
    folder, name = os.path.split(os.path.abspath(design["path"]))
    return os.path.join(os.path.basename(folder), name)


def macro_label(name):
    head = name.split(".")[0]
    for pattern, label in MACRO_GROUPS:
        match = re.fullmatch(pattern, head)
        if match:
            return label.format(*match.groups())
    return head


def draw_macros(canvas, design, masters, classes, line_colour, text_colour, text_height):
    fill_layer = canvas.layer(MACRO_FILL)
    line_layer = canvas.layer(line_colour)
    text_layer = canvas.layer(text_colour)
    stroke = 1.5 * text_height / 13.0
    for name, kind in sorted(classes.items()):
        if kind != "macro":
            continue
        x1, y1, x2, y2 = outline(design, masters, name)
        canvas.box(fill_layer, x1, y1, x2, y2)
        for box in ((x1, y1, x2, y1 + stroke), (x1, y2 - stroke, x2, y2),
                    (x1, y1, x1 + stroke, y2), (x2 - stroke, y1, x2, y2)):
            canvas.box(line_layer, *box)
        label_macro(canvas, text_layer, macro_label(name), (x1, y1, x2, y2), text_height)


# Upright or turned, on one line or a word a line, whichever allows the larger text
def label_macro(canvas, layer, label, box, text_height):
    x1, y1, x2, y2 = box
    words = label.split(" ")
    if words[-1].isdigit() and len(words) > 1:
        words[-2:] = [" ".join(words[-2:])]
    room_x, room_y = 0.85 * (x2 - x1), 0.85 * (y2 - y1)
    choices = []
    for lines in ([label], words):
        widest = max(canvas.text_width(line, 1.0) for line in lines)
        depth = len(lines) * 1.5
        choices.append((min(room_x / widest, room_y / depth), False, lines))
        choices.append((min(room_y / widest, room_x / depth), True, lines))
    fit, turned, lines = max(choices, key=lambda choice: choice[0])
    height = min(text_height, fit)
    for row, line in enumerate(lines):
        offset = ((len(lines) - 1) / 2.0 - row) * 1.5 * height
        if turned:
            canvas.text(layer, line, (x1 + x2) / 2 - offset, (y1 + y2) / 2, height, "centre", rotate=True)
        else:
            canvas.text(layer, line, (x1 + x2) / 2, (y1 + y2) / 2 + offset, height, "centre")


def legend(canvas, entries, x, y, width, text_height):
    text_layer = canvas.layer(TEXT)
    size = text_height * 1.1
    gap = 2.0 * text_height
    left, top = x, y
    for colour, label, hollow in entries:
        span = size + 0.6 * text_height + canvas.text_width(label, text_height)
        if left > x and left + span > x + width:
            left, top = x, top - 1.9 * text_height
        swatch = canvas.layer(colour)
        if hollow:
            stroke = size * 0.14
            for box in ((left, top - size, left + size, top - size + stroke),
                        (left, top - stroke, left + size, top),
                        (left, top - size, left + stroke, top),
                        (left + size - stroke, top - size, left + size, top)):
                canvas.box(swatch, *box)
        else:
            canvas.box(swatch, left, top - size, left + size, top)
        canvas.text(text_layer, label, left + size + 0.6 * text_height, top - size + 0.05 * text_height,
                    text_height)
        left += span + gap
    return top - 1.9 * text_height


# Standard cells by unit, macros outlined and labelled
def draw_units(design, masters, path, width, title, compact):
    classes, units = classify(design, masters)
    x1, y1, x2, y2 = design["die"]
    scale = width / ((x2 - x1) * 1.06)
    text_height = (11.0 if compact else 13.0) / scale
    canvas = Canvas()

    colours = {key: colour for key, _, colour, _ in UNITS}
    colours.update({key: colour for key, _, colour in GREYS})
    canvas.box(canvas.layer(0xF4F4F4), x1, y1, x2, y2)
    rank = {"fill": 0, "repair": 1, "clock": 2}
    counts = collections.Counter()
    for name in sorted(design["components"], key=lambda name: rank.get(classes.get(name), 3)):
        kind = classes.get(name) or units.get(name, "none")
        if kind == "macro":
            continue
        counts[kind] += 1
        canvas.box(canvas.layer(colours.get(kind, UNLABELLED)), *outline(design, masters, name))
    draw_macros(canvas, design, masters, classes, MACRO_LINE, TEXT, text_height)

    # Port edges
    text_layer = canvas.layer(TEXT)
    margin = 2.2 * text_height
    canvas.text(text_layer, "load port pins", x1 - 0.5 * margin, (y1 + y2) / 2, text_height, "centre", rotate=True)
    canvas.text(text_layer, "result port pins", x2 + 0.5 * margin, (y1 + y2) / 2, text_height, "centre",
                rotate=True)

    top = y1 - 1.2 * text_height
    entries = [(colour, label, False) for key, label, colour, _ in UNITS]
    if compact:
        entries.append((GREYS[0][2], "Buffers", False))
    else:
        entries += [(colour, label, False) for key, label, colour in GREYS]
        entries.append((MACRO_LINE, "SRAM macro", True))
    bottom = legend(canvas, entries, x1, top, x2 - x1, text_height)
    if title:
        canvas.text(text_layer, title, x1, y2 + 0.8 * text_height, text_height)
        y2 += 2.2 * text_height
    area = db.DBox(x1 - margin, bottom - 0.6 * text_height, x2 + margin, y2 + 0.5 * text_height)
    canvas.save(path, area, width, stage_name(design))
    total = sum(counts[key] for key, _, _, _ in UNITS) + counts["none"]
    shares = ", ".join(f"{key} {counts[key]}" for key, _, _, _ in UNITS)
    print(f"{path}: {total} logic cells ({shares}, no unit {counts['none']}), "
          f"{counts['repair']} repair buffers, {counts['clock']} clock cells, {counts['fill']} fill cells")


# Clock tree: the nets between the port, the buffers and the gates as lines, wider near
# the root; registers and SRAM clock pins coloured by their clock arrival, or by level
RAMP = [0x440154, 0x482878, 0x3E4A89, 0x31688E, 0x26828E, 0x1F9E89, 0x35B779, 0x6DCD59, 0xB4DE2C, 0xFDE725]
TREE = 0x000000
GATED_TREE = 0x7A7A7A
MACRO_BRANCH = 0xD00000
LEAF_LINE = 0xC4C4C4


def read_arrivals(path):
    arrivals = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "pin", "arrival_ps"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            instance, pin, arrival = line.rstrip("\n").split("\t")
            escaped = instance.replace("[", "\\[").replace("]", "\\]")
            arrivals[(escaped, pin)] = arrivals[(instance, pin)] = float(arrival)
    if not arrivals:
        sys.exit(f"{path}: no arrivals")
    return arrivals


def clock_nets(design, masters):
    nets = {}
    driven_by = {}
    for name, use, connections in design["nets"]:
        # A memory clock gate's output net carries no clock use, since the gate came off
        # the tree before it was built, but it is part of the clock network.
        gate_output = any(pin == "GCLK" and design["components"].get(instance, ("",))[0].startswith("ICG")
                          for instance, pin in connections)
        if use != "CLOCK" and not gate_output:
            continue
        driver = None
        loads = []
        for instance, pin in connections:
            if instance == "PIN" or is_output(design, masters, instance, pin):
                driver = (instance, pin)
            else:
                loads.append((instance, pin))
        if driver is None:
            sys.exit(f"clock net {name} has no driver")
        nets[name] = (driver, loads)
        driven_by.setdefault(driver[0], []).append(name)
    roots = [name for name, (driver, _) in nets.items() if driver[0] == "PIN"]
    if not roots:
        sys.exit("no clock net driven by a port")

    # Level of each net below the port, and whether a clock gate lies above it
    level = {}
    gated = {}
    ring = [(name, False) for name in roots]
    depth = 0
    while ring:
        following = []
        for name, below_gate in ring:
            if name in level:
                continue
            level[name] = depth
            gated[name] = below_gate
            for instance, _ in nets[name][1]:
                master = design["components"].get(instance, ("",))[0]
                following.extend((net, below_gate or master.startswith("ICG")) for net in driven_by.get(instance, []))
        ring = following
        depth += 1
    unreached = set(nets) - set(level)
    if unreached:
        sys.exit(f"{len(unreached)} clock nets not reached from the port, such as {sorted(unreached)[:3]}")
    return nets, roots, level, gated


def draw_clock(design, masters, path, width, arrivals, title):
    classes, _ = classify(design, masters)
    nets, roots, level, gated = clock_nets(design, masters)
    depth = max(level.values())
    x1, y1, x2, y2 = design["die"]
    scale = width / ((x2 - x1) * 1.06)
    text_height = 13.0 / scale
    pixel = 1.0 / scale
    canvas = Canvas()

    # Sinks: every clock load that is no clock cell
    sinks = [(name, load) for name in nets for load in nets[name][1] if classes.get(load[0]) != "clock"]
    if arrivals:
        missing = [load for _, load in sinks if load not in arrivals]
        if missing:
            sys.exit(f"{len(missing)} clock sinks have no arrival in the table, such as {missing[:3]}")
        values = [arrivals[load] for _, load in sinks]
        low, high = min(values), max(values)
        step = (high - low) / len(RAMP) or 1.0

        def sink_colour(name, load):
            return RAMP[min(len(RAMP) - 1, int((arrivals[load] - low) / step))]
    else:
        low = min(level[name] for name, _ in sinks)
        high = depth

        def sink_colour(name, load):
            return RAMP[int(round((level[name] - low) * (len(RAMP) - 1) / max(high - low, 1)))]

    # Cells faint, macros outlined
    canvas.box(canvas.layer(0xFBFBFB), x1, y1, x2, y2)
    faint = canvas.layer(0xE8E8E8)
    for name in design["components"]:
        if classes.get(name) not in ("fill", "macro", "clock"):
            canvas.box(faint, *outline(design, masters, name))
    draw_macros(canvas, design, masters, classes, 0x9A9A9A, 0x7A7A7A, text_height * 0.9)

    # Leaf flylines, then the sinks
    leaf_layer = canvas.layer(LEAF_LINE)
    for name, load in sinks:
        if classes.get(load[0]) != "macro":
            canvas.line(leaf_layer, [pin_position(design, masters, *nets[name][0]),
                                     pin_position(design, masters, *load)], 0.8 * pixel)
    half = 1.6 * pixel
    for name, load in sinks:
        if classes.get(load[0]) == "macro":
            continue
        cx, cy = pin_position(design, masters, load[0], "")
        canvas.box(canvas.layer(sink_colour(name, load)), cx - half, cy - half, cx + half, cy + half)

    # Nets between clock cells, and the SRAM branches
    gated_layer = canvas.layer(GATED_TREE)
    tree_layer = canvas.layer(TREE)
    branch_layer = canvas.layer(MACRO_BRANCH)
    branches = 0
    top_levels = max(level[name] for name in nets if not gated[name])
    for name in sorted(nets, key=lambda net: (not gated[net], -level[net])):
        driver, loads = nets[name]
        start = pin_position(design, masters, *driver)
        if gated[name]:
            layer, line_width = gated_layer, 0.9 * pixel
        else:
            layer, line_width = tree_layer, (1.6 + 2.4 * (top_levels - level[name]) / max(top_levels, 1)) * pixel
        for load in loads:
            kind = classes.get(load[0])
            if kind == "clock":
                canvas.line(layer, [start, pin_position(design, masters, *load)], line_width)
            elif kind == "macro":
                canvas.line(branch_layer, [start, pin_position(design, masters, *load)], 2.4 * pixel)
                branches += 1

    # Buffers as squares, gates as open squares, SRAM clock pins as rings in their arrival colour
    size = 3.2 * pixel
    buffers = gates = 0
    for name, kind in classes.items():
        if kind != "clock":
            continue
        cx, cy = pin_position(design, masters, name, "")
        if design["components"][name][0].startswith("ICG"):
            gates += 1
            canvas.box(tree_layer, cx - size, cy - size, cx + size, cy + size)
            canvas.box(canvas.layer(0xFFFFFF), cx - size + 1.4 * pixel, cy - size + 1.4 * pixel,
                       cx + size - 1.4 * pixel, cy + size - 1.4 * pixel)
        else:
            buffers += 1
            canvas.box(tree_layer, cx - 0.6 * size, cy - 0.6 * size, cx + 0.6 * size, cy + 0.6 * size)
    for name, load in sinks:
        if classes.get(load[0]) != "macro":
            continue
        cx, cy = pin_position(design, masters, *load)
        outer = 1.4 * size
        canvas.box(branch_layer, cx - outer, cy - outer, cx + outer, cy + outer)
        inner = outer - 1.4 * pixel
        canvas.box(canvas.layer(sink_colour(name, load)), cx - inner, cy - inner, cx + inner, cy + inner)
    text_layer = canvas.layer(TEXT)
    for root in roots:
        px, py = pin_position(design, masters, *nets[root][0])
        canvas.box(tree_layer, px - size, y1 - 1.4 * text_height, px + size, y1)
        canvas.text(text_layer, f"{nets[root][0][1]} port", px + 1.0 * text_height, y1 - 1.4 * text_height,
                    text_height)

    # Legend: symbols, then the colour ramp
    entries = [(TREE, f"clock buffer ({buffers})", False),
               (TREE, f"clock gate ({gates})", True),
               (TREE, "net above the gates", False),
               (GATED_TREE, "net below a gate", False),
               (LEAF_LINE, "buffer to register", False),
               (MACRO_BRANCH, f"SRAM clock branch ({branches})", True)]
    bottom = legend(canvas, entries, x1, y1 - 3.0 * text_height, x2 - x1, text_height)
    if arrivals:
        caption = "clock arrival at the register, slow corner, ps"
        labels = [f"{low + step * index:.0f}" for index in range(len(RAMP) + 1)]
    else:
        caption = "level of the register's clock net"
        labels = [f"{low + index * (high - low) / (len(RAMP) - 1):.0f}" for index in range(len(RAMP))]
    ramp_top = bottom - 0.4 * text_height
    canvas.text(text_layer, caption, x1, ramp_top - 1.1 * text_height, text_height)
    ramp_left = x1 + canvas.text_width(caption, text_height) + 1.5 * text_height
    bin_width = min(8.0 * text_height, (x2 - ramp_left - text_height) / len(RAMP))
    for index, colour in enumerate(RAMP):
        left = ramp_left + index * bin_width
        canvas.box(canvas.layer(colour), left, ramp_top - text_height * 1.1, left + bin_width, ramp_top)
    for index, label in enumerate(labels):
        offset = 0.0 if arrivals else 0.5
        canvas.text(text_layer, label, ramp_left + (index + offset) * bin_width, ramp_top - 2.2 * text_height,
                    text_height * 0.85, "centre")
    bottom = ramp_top - 3.0 * text_height
    if title:
        canvas.text(text_layer, title, x1, y2 + 0.8 * text_height, text_height)
        y2 += 2.2 * text_height
    margin = 1.5 * text_height
    source = stage_name(design)
    if arrivals:
        source += " with the arrivals of scripts/clock_arrivals.tcl"
    canvas.save(path, db.DBox(x1 - margin, bottom, x2 + margin, y2 + 0.5 * text_height), width, source)
    print(f"{path}: {len(nets)} clock nets over {depth + 1} levels, {buffers} buffers, {gates} gates, "
          f"{len(sinks)} sinks ({branches} SRAMs)" + (f", arrival {low:.1f} to {high:.1f} ps" if arrivals else ""))


# The functional ECO: the start's cells in grey, the cells that the ECO added in colour
# (copied cones and new flops, repair buffers), each with a ring so that single cells show
# at the die's scale; with --zoom, only the neighbourhood of the added cells
ECO_COPY = 0xD00000
ECO_REPAIR = 0x0050D0
ECO_START = 0xB4B4B4


def draw_eco(start, design, masters, path, width, title, zoom):
    classes, _ = classify(design, masters)
    added = sorted(name for name in design["components"]
                   if name not in start["components"] and classes.get(name) != "fill")
    moved = [name for name in start["components"]
             if name in design["components"] and start["components"][name] != design["components"][name]
             and classes.get(name) != "fill"]
    if not added:
        sys.exit(f"{design['path']}: no cell beyond those of {start['path']}")
    x1, y1, x2, y2 = design["die"]
    boxes = {name: outline(design, masters, name) for name in added}
    if zoom:
        margin = 12.0
        x1 = max(x1, min(box[0] for box in boxes.values()) - margin)
        y1 = max(y1, min(box[1] for box in boxes.values()) - margin)
        x2 = min(x2, max(box[2] for box in boxes.values()) + margin)
        y2 = min(y2, max(box[3] for box in boxes.values()) + margin)
    scale = width / ((x2 - x1) * 1.06)
    text_height = 13.0 / scale
    canvas = Canvas()
    canvas.box(canvas.layer(0xF8F8F8), x1, y1, x2, y2)
    start_layer = canvas.layer(ECO_START)
    for name in design["components"]:
        if name in boxes or classes.get(name) in ("fill", "macro"):
            continue
        bx1, by1, bx2, by2 = outline(design, masters, name)
        if bx2 < x1 or bx1 > x2 or by2 < y1 or by1 > y2:
            continue
        canvas.box(start_layer, max(bx1, x1), max(by1, y1), min(bx2, x2), min(by2, y2))
    if not zoom:
        draw_macros(canvas, design, masters, classes, MACRO_LINE, TEXT, text_height)
    counts = collections.Counter()
    ring = 4.0 / scale
    stroke = max(1.2 / scale, 0.05)
    for name, (bx1, by1, bx2, by2) in boxes.items():
        kind = "repair" if REPAIR_NAME.match(name) else "copy"
        counts[kind] += 1
        colour = ECO_REPAIR if kind == "repair" else ECO_COPY
        layer = canvas.layer(colour)
        canvas.box(layer, bx1, by1, bx2, by2)
        cx, cy = (bx1 + bx2) / 2, (by1 + by2) / 2
        for box in ((cx - ring, cy - ring, cx + ring, cy - ring + stroke), (cx - ring, cy + ring - stroke, cx + ring, cy + ring),
                    (cx - ring, cy - ring, cx - ring + stroke, cy + ring), (cx + ring - stroke, cy - ring, cx + ring, cy + ring)):
            canvas.box(layer, *box)
    entries = [(ECO_START, "Cells of release 1.0", False),
               (ECO_COPY, f"Added: copied cones and new flops ({counts['copy']})", False),
               (ECO_REPAIR, f"Added by the repair ({counts['repair']})", False)]
    if not zoom:
        entries.append((MACRO_LINE, "SRAM macro", True))
    bottom = legend(canvas, entries, x1, y1 - 1.2 * text_height, x2 - x1, text_height)
    text_layer = canvas.layer(TEXT)
    if title:
        canvas.text(text_layer, title, x1, y2 + 0.8 * text_height, text_height)
        y2 += 2.2 * text_height
    margin = 1.0 * text_height
    area = db.DBox(x1 - margin, bottom - 0.6 * text_height, x2 + margin, y2 + 0.5 * text_height)
    def long_name(layout):
        parts = os.path.abspath(layout["path"]).split(os.sep)
        return "/".join(parts[-3:])
    canvas.save(path, area, width, f"{long_name(design)} against {long_name(start)}", "make eco-pictures")
    print(f"{path}: {len(added)} cells added ({counts['copy']} copied or new, {counts['repair']} by the repair), "
          f"{len(moved)} cells of the start moved")


SPARE_NAME = re.compile(r"spare_([^_]+)_")
SPARE_GATE = 0xD00000
SPARE_FLOP = 0x0050D0


def draw_spares(design, masters, path, width, title):
    classes, _ = classify(design, masters)
    clusters = collections.defaultdict(list)
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)].append(name)
    if not clusters:
        sys.exit(f"{design['path']}: no spare cells")
    x1, y1, x2, y2 = design["die"]
    scale = width / ((x2 - x1) * 1.06)
    text_height = 13.0 / scale
    canvas = Canvas()
    canvas.box(canvas.layer(0xF8F8F8), x1, y1, x2, y2)
    cell_layer = canvas.layer(ECO_START)
    for name in design["components"]:
        if SPARE_NAME.match(name) or classes.get(name) in ("fill", "macro"):
            continue
        canvas.box(cell_layer, *outline(design, masters, name))
    draw_macros(canvas, design, masters, classes, MACRO_LINE, TEXT, text_height)
    gate_layer = canvas.layer(SPARE_GATE)
    flop_layer = canvas.layer(SPARE_FLOP)
    ring = 5.0 / scale
    stroke = max(1.2 / scale, 0.05)
    cells = 0
    for members in clusters.values():
        boxes = [outline(design, masters, name) for name in members]
        cells += len(members)
        for name, box in zip(members, boxes):
            canvas.box(flop_layer if name.endswith("_flop_0") else gate_layer, *box)
        cx = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        cy = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        for box in ((cx - ring, cy - ring, cx + ring, cy - ring + stroke), (cx - ring, cy + ring - stroke, cx + ring, cy + ring),
                    (cx - ring, cy - ring, cx - ring + stroke, cy + ring), (cx + ring - stroke, cy - ring, cx + ring, cy + ring)):
            canvas.box(gate_layer, *box)
    entries = [(ECO_START, "Logic cells", False),
               (SPARE_GATE, f"Spare gates and tie cells, ringed by cluster ({len(clusters)} clusters)", False),
               (SPARE_FLOP, "Spare flop", False),
               (MACRO_LINE, "SRAM macro", True)]
    bottom = legend(canvas, entries, x1, y1 - 1.2 * text_height, x2 - x1, text_height)
    text_layer = canvas.layer(TEXT)
    if title:
        canvas.text(text_layer, title, x1, y2 + 0.8 * text_height, text_height)
        y2 += 2.2 * text_height
    margin = 1.0 * text_height
    area = db.DBox(x1 - margin, bottom - 0.6 * text_height, x2 + margin, y2 + 0.5 * text_height)
    canvas.save(path, area, width, "/".join(os.path.abspath(design["path"]).split(os.sep)[-3:]), "make pictures")
    print(f"{path}: {len(clusters)} spare clusters, {cells} cells")


# Metal-only change: the nets whose DEF entry differs from the start's, their old and new
# wiring, the spare gates they use and the cells they reach
METAL_OLD = 0xF2A0A0
METAL_LAYERS = {"M1": 0x808080, "M2": 0x0060C0, "M3": 0x00A050, "M4": 0xC07000, "M5": 0x9040C0}
METAL_VIA = 0x000000
METAL_USED = 0xD00000
METAL_FREE = 0xF4C0C0
METAL_REACHED = 0xE69F00


def read_net_entries(path):
    entries = {}
    inside = False
    lines = []
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                lines = [stripped]
            else:
                lines.append(stripped)
            if stripped.endswith(";"):
                entries[lines[0].split()[1]] = " ".join(lines)
    return entries


# Wire segments and vias of one entry, in um: (layer, points) and (via, x, y)
def wiring(text, units):
    segments = []
    vias = []
    parts = re.split(r"\+ ROUTED | NEW ", text.rstrip(" ;"))[1:]
    for part in parts:
        words = part.split()
        layer = words[0]
        points = []
        last = (0.0, 0.0)
        i = 1
        while i < len(words):
            if words[i] == "(":
                end = words.index(")", i)
                values = words[i + 1:end]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                last = (x, y)
                points.append(last)
                i = end + 1
            elif words[i] == "RECT":
                end = words.index(")", i)
                i = end + 1
            elif words[i].startswith("+"):
                break
            else:
                vias.append((words[i], last[0], last[1]))
                i += 1
        if len(points) > 1:
            segments.append((layer, points))
    return segments, vias


def draw_metal(start, design, masters, path, width, title):
    classes, _ = classify(design, masters)
    old_entries = read_net_entries(start["path"])
    new_entries = read_net_entries(design["path"])
    changed = sorted(name for name, text in new_entries.items() if old_entries.get(name) != text)
    if not changed:
        sys.exit(f"{design['path']}: no net differs from {start['path']}")
    units = design["units"]
    old_wiring = [wiring(old_entries[name], units) for name in changed if name in old_entries]
    new_wiring = [wiring(new_entries[name], units) for name in changed]
    reached = set()
    for name in changed:
        if re.match(r"spare_[^_]+_tied$", name):
            continue
        for instance, _ in re.findall(r"\( (\S+) (\S+) \)", new_entries[name].split("+")[0]):
            if instance != "PIN":
                reached.add(instance)
    spare_gates = {name for name in reached if SPARE_NAME.match(name)}
    clusters = {SPARE_NAME.match(name).group(1) for name in spare_gates}
    spares = {name for name in design["components"]
              if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(1) in clusters}

    xs = [x for group in old_wiring + new_wiring for _, points in group[0] for x, _ in points]
    ys = [y for group in old_wiring + new_wiring for _, points in group[0] for _, y in points]
    margin = 3.0
    x1, y1, x2, y2 = min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin
    scale = width / ((x2 - x1) * 1.06)
    text_height = 13.0 / scale
    canvas = Canvas()
    canvas.box(canvas.layer(0xF8F8F8), x1, y1, x2, y2)
    cell_layer = canvas.layer(ECO_START)
    reached_layer = canvas.layer(METAL_REACHED)
    used_layer = canvas.layer(METAL_USED)
    free_layer = canvas.layer(METAL_FREE)
    for name in design["components"]:
        if classes.get(name) in ("fill", "macro"):
            continue
        bx1, by1, bx2, by2 = outline(design, masters, name)
        if bx2 < x1 or bx1 > x2 or by2 < y1 or by1 > y2:
            continue
        if name in spare_gates:
            layer = used_layer
        elif name in spares:
            layer = free_layer
        elif name in reached:
            layer = reached_layer
        else:
            layer = cell_layer
        canvas.box(layer, max(bx1, x1), max(by1, y1), min(bx2, x2), min(by2, y2))
    stroke = max(1.5 / scale, 0.024)
    old_layer = canvas.layer(METAL_OLD)
    for segments, _ in old_wiring:
        for _, points in segments:
            canvas.line(old_layer, points, 3 * stroke)
    via_layer = canvas.layer(METAL_VIA)
    layers_used = collections.Counter()
    for segments, vias in new_wiring:
        for layer, points in segments:
            layers_used[layer] += 1
            canvas.line(canvas.layer(METAL_LAYERS.get(layer, 0x404040)), points, stroke)
        for _, vx, vy in vias:
            canvas.box(via_layer, vx - stroke, vy - stroke, vx + stroke, vy + stroke)
    entries = [(ECO_START, "Cells of release 2.0", False),
               (METAL_USED, f"Spare gates used ({len(spare_gates)})", False),
               (METAL_FREE, "Free cells of the same cluster", False),
               (METAL_REACHED, "Cells on the changed nets", False),
               (METAL_OLD, "Wiring of the changed nets in release 2.0", False)]
    for layer in sorted(layers_used):
        entries.append((METAL_LAYERS.get(layer, 0x404040), f"New wiring on {layer}", False))
    entries.append((METAL_VIA, "Via", False))
    bottom = legend(canvas, entries, x1, y1 - 1.2 * text_height, x2 - x1, text_height)
    text_layer = canvas.layer(TEXT)
    if title:
        canvas.text(text_layer, title, x1, y2 + 0.8 * text_height, text_height)
        y2 += 2.2 * text_height
    area = db.DBox(x1 - text_height, bottom - 0.6 * text_height, x2 + text_height, y2 + 0.5 * text_height)
    def long_name(layout):
        return "/".join(os.path.abspath(layout["path"]).split(os.sep)[-3:])
    canvas.save(path, area, width, f"{long_name(design)} against {long_name(start)}", "make metal-pictures")
    print(f"{path}: {len(changed)} nets changed, {len(spare_gates)} spare gates used, "
          f"new wiring on {', '.join(sorted(layers_used))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", choices=("units", "clock", "eco", "spares", "metal"))
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--arrivals", help="clock arrival table from scripts/clock_arrivals.tcl")
    parser.add_argument("--title", default="")
    parser.add_argument("--compact", action="store_true", help="short legend for a small picture")
    parser.add_argument("--start", help="eco, metal: the DEF that the change started from")
    parser.add_argument("--zoom", action="store_true", help="eco: only the neighbourhood of the added cells")
    arguments = parser.parse_args()

    masters = read_lef([os.path.join(PLATFORM_LEF, name) for name in LEF_FILES])
    design = read_def(arguments.def_file, masters)
    if arguments.view == "eco":
        if not arguments.start:
            sys.exit("eco: name the start's DEF with --start")
        start = read_def(arguments.start, masters)
        draw_eco(start, design, masters, arguments.png, arguments.width, arguments.title, arguments.zoom)
    elif arguments.view == "metal":
        if not arguments.start:
            sys.exit("metal: name the start's DEF with --start")
        start = read_def(arguments.start, masters)
        draw_metal(start, design, masters, arguments.png, arguments.width, arguments.title)
    elif arguments.view == "spares":
        draw_spares(design, masters, arguments.png, arguments.width, arguments.title)
    elif arguments.view == "units":
        draw_units(design, masters, arguments.png, arguments.width, arguments.title, arguments.compact)
    else:
        arrivals = read_arrivals(arguments.arrivals) if arguments.arrivals else None
        draw_clock(design, masters, arguments.png, arguments.width, arrivals, arguments.title)


if __name__ == "__main__":
    main()
