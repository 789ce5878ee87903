import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# python3 flow/picture_units.py DEF PNG LEF.. [--nets FILE]
arguments = sys.argv[1:]
nets_path = None
if "--nets" in arguments:
    at = arguments.index("--nets")
    nets_path = arguments[at + 1]
    del arguments[at:at + 2]
def_path, png_path, lef_paths = arguments[0], arguments[1], arguments[2:]

# UNITS AND CLASSES
# Colours follow the floorplan from west to east.
units = {
    "u_packer": ("column packer", 0x1F77B4),
    "u_data_store": ("data store", 0x17BECF),
    "u_array": ("subfield array", 0x2CA02C),
    "u_weight_store": ("weight store", 0xBCBD22),
    "u_expander": ("weight expander", 0xFF7F0E),
    "u_sumcheck": ("sumcheck engine", 0xD62728),
    "u_challenge_port": ("challenge port", 0x9467BD),
    "u_result_port": ("result port", 0xE377C2),
    "u_sequencer": ("control and register port", 0x8C564B),
}
for control in ("u_reg_port", "u_core_reset", "u_reg_reset"):
    units[control] = units["u_sequencer"]

generated = [
    (r"spare_", ("spare cells", 0xFF00FF)),
    (r"(rebuffer|load_slew|input|output)\d+$", ("repair and port buffers", 0x555555)),
    (r"(clkbuf_|macro_clock_buffer_)", ("clock tree", 0x000000)),
    (r"hold\d+$", ("hold buffers", 0xFFD700)),
    (r"scan_(enable|out_gate)_", ("scan buffers", 0xA0A0FF)),
]
unassigned = ("logic without a unit", 0xC8C8C8)
skipped = re.compile(r"(PHY_EDGE_|TAP_|FILLER_)")


def classify(name):
    if "." in name:
        return units.get(name.split(".")[0], unassigned)
    for pattern, group in generated:
        if re.match(pattern, name):
            return group
    return None


def sections(text, name):
    body = text.split("\n" + name + " ", 1)[1].split("\nEND " + name, 1)[0]
    return body.split(";")[1:]


# CELL SIZES
sizes = {}
for path in lef_paths:
    for macro, width, height in re.findall(
            r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
        sizes[macro] = (float(width), float(height))

# DEF
text = open(def_path).read()
scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) * scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

cells = {}
macros = []
placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.S)
for entry in sections(text, "COMPONENTS"):
    found = placed.search(entry)
    if not found or skipped.match(found.group(1)):
        continue
    name, master, x, y, orient = found.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) * scale, int(y) * scale, int(x) * scale + width, int(y) * scale + height)
    if master.startswith("fakeram"):
        macros.append((name, box))
    else:
        cells[name] = [classify(name), box]

# Gates from synthesis carry no hierarchy. Each takes the unit most common among its
# neighbours, round by round outward from the named registers. Scan, clock and wide
# nets are left out, since they join units by location rather than by function.
neighbours = defaultdict(set)
for entry in sections(text, "NETS"):
    pins = [(cell, pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
            if cell in cells and pin not in ("SI", "SE", "CLK")]
    if 2 <= len(pins) <= 32:
        for cell, _ in pins:
            neighbours[cell].update(other for other, _ in pins if other != cell)
unit_groups = set(units.values())
open_cells = [name for name, (group, _) in cells.items() if group is None]
while open_cells:
    votes = {}
    for name in open_cells:
        seen = Counter(cells[other][0] for other in neighbours[name] if cells[other][0] in unit_groups)
        if seen:
            votes[name] = max(seen, key=lambda group: (seen[group], group[0]))
    if not votes:
        break
    for name, group in votes.items():
        cells[name][0] = group
    open_cells = [name for name in open_cells if name not in votes]
for name in open_cells:
    cells[name][0] = unassigned

pins = []
for entry in sections(text, "PINS"):
    found = re.search(r"- (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry, re.S)
    if found:
        pins.append((found.group(1), int(found.group(2)) * scale, int(found.group(3)) * scale))

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
index = view.show_layout(layout, False)
layers = {}


def layer(key, colour, fill=True, width=1):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layers[key]
        node.source_cellview = index
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    return top.shapes(layers[key])


def label(string, x, y, size, rotate=False, colour=0x000000):
    shape = db.DText(string, db.DTrans(1 if rotate else 0, False, x, y))
    shape.size = size
    shape.font = 2
    shape.halign = db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    layer(("text", colour), colour, width=2).insert(shape)


layer("core", 0xF4F4F4).insert(db.DBox(*die))
counts = Counter()
for group, box in cells.values():
    layer(group, group[1]).insert(box)
    counts[group] += 1

# Macros by group, numbered by bank.
groups = {"u_packer": "transpose", "u_data_store": "data", "u_weight_store": "weight"}
for name, box in macros:
    bank = re.search(r"\[(\d+)", name).group(1)
    layer("macro", 0xFFFFFF).insert(box)
    layer("macro outline", 0x000000, fill=False, width=2).insert(box)
    label(groups[name.split(".")[0]], box.center().x, box.center().y + 2.5, 3.2)
    label(bank, box.center().x, box.center().y - 2.5, 3.2)

# Pins as ticks outside their edge, coloured by the unit of their port.
pin_groups = [("col_", "column ingress", "u_packer"), ("chal_", "challenge", "u_challenge_port"),
              ("res_", "result", "u_result_port"), ("", "register, scan, clocks", "u_sequencer")]
tick, half = 3.0, 0.2
for name, x, y in pins:
    prefix, _, unit = next(group for group in pin_groups if name.startswith(group[0]))
    shapes = layer(("pin", unit), units[unit][1])
    if x <= die[0] + 1:
        shapes.insert(db.DBox(die[0] - tick, y - half, die[0], y + half))
    elif x >= die[2] - 1:
        shapes.insert(db.DBox(die[2], y - half, die[2] + tick, y + half))
    else:
        shapes.insert(db.DBox(x - half, die[3], x + half, die[3] + tick))
middle_y = (die[1] + die[3]) / 2
label("column ingress pins", die[0] - 6, middle_y, 3.5, rotate=True)
label("challenge and result pins", die[2] + 6, middle_y, 3.5, rotate=True)
label("register, scan, clock and reset pins", (die[0] + die[2]) / 2, die[3] + 6, 3.5)

# Nets that a metal ECO changed, drawn over the cells along their wires.
eco_group = ("nets changed by the ECO", 0x000000)
if nets_path:
    wanted = {line.strip() for line in open(nets_path) if line.strip()}
    for entry in sections(text, "NETS"):
        words = entry.split()
        if len(words) < 2 or words[1] not in wanted:
            continue
        counts[eco_group] += 1
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
            x = y = None
            previous = None
            for point_x, point_y in points:
                x = x if point_x == "*" else int(point_x) * scale
                y = y if point_y == "*" else int(point_y) * scale
                if previous:
                    box = db.DBox(min(previous[0], x) - 0.4, min(previous[1], y) - 0.4,
                                  max(previous[0], x) + 0.4, max(previous[1], y) + 0.4)
                    layer("eco nets", eco_group[1]).insert(box)
                previous = (x, y)
    if counts[eco_group] != len(wanted):
        sys.exit(f"picture: {len(wanted)} nets listed, {counts[eco_group]} found in {def_path}")

# Legend below the die, three columns. Each text starts at the middle of its swatch,
# which is drawn over the text's origin mark.
entries = [group for group in dict.fromkeys(
    [units[key] for key in units] + [group for _, group in generated] + [unassigned, eco_group]) if counts[group]]
column_width = (die[2] - die[0] + 16) / 3
for number, group in enumerate(entries):
    x = die[0] - 6 + (number % 3) * column_width
    y = die[1] - 8 - (number // 3) * 7
    shape = db.DText(f"  {group[0]} ({counts[group]})", db.DTrans(x, y))
    shape.size = 3.0
    shape.font = 2
    shape.valign = db.VAlign.VAlignCenter
    layer(("text", 0), 0x000000, width=2).insert(shape)
    layer(("swatch", group), group[1]).insert(db.DBox(x - 2, y - 2, x + 2, y + 2))

bottom = die[1] - 12 - ((len(entries) - 1) // 3) * 7
world = db.DBox(die[0] - 12, bottom, die[2] + 12, die[3] + 11)
view.max_hier()
view.zoom_box(world)
view.save_image(png_path, 1200, round(1200 * world.height() / world.width()))
