import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

# python3 flow/congestion_map.py TABLE REGION_GCELLS PNG [LAYERS_PNG]
table_path, side, png_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
layers_png = sys.argv[4] if len(sys.argv) > 4 else None

# TABLE
macros = []
gcells = []
for line in open(table_path):
    words = line.split()
    if words[0] == "die":
        die = [int(value) for value in words[1:5]]
        scale = 1.0 / int(words[5])
    elif words[0] == "layers":
        layer_names = words[1::2]
        directions = [{"H": "horizontal", "V": "vertical"}[letter] for letter in words[2::2]]
    elif words[0] == "macro":
        macros.append((words[1], [int(value) for value in words[3:7]], set(words[7:])))
    else:
        gcells.append([int(value) for value in words[1:]])
gcells = np.array(gcells)
if len(gcells) == 0 or gcells[:, 4::2].sum() == 0:
    sys.exit(f"{table_path}: no gcell capacity")
capacity = gcells[:, 4::2]
usage = gcells[:, 5::2]
overflow = np.maximum(usage - capacity, 0)

# A layer that a macro blocks is full over it and would hide the rest.
centre_x = (gcells[:, 0] + gcells[:, 2]) / 2
centre_y = (gcells[:, 1] + gcells[:, 3]) / 2
blocked = np.zeros(capacity.shape, dtype=bool)
for _, (x0, y0, x1, y1), names in macros:
    inside = (centre_x > x0) & (centre_x < x1) & (centre_y > y0) & (centre_y < y1)
    for number, name in enumerate(layer_names):
        if name in names:
            blocked[inside, number] = True

print("layer  gcells over 90%  gcells over capacity  tracks over")
for number, name in enumerate(layer_names):
    full = (usage[:, number] > 0.9 * capacity[:, number]) & ~blocked[:, number]
    print(f"{name:6} {full.sum():16d} {np.sum(overflow[:, number] > 0):21d} {overflow[:, number].sum():12d}")

# REGIONS
# The map sums squares of side x side gcells, so that the supply straps do not
# stripe it. Overflow is marked by gcell.
xs = np.unique(np.append(gcells[:, 0], die[2]))
ys = np.unique(np.append(gcells[:, 1], die[3]))
columns, rows = len(xs) - 1, len(ys) - 1


def region_sum(values):
    grid = np.zeros((-(-columns // side) * side, -(-rows // side) * side, values.shape[1]))
    grid[:columns, :rows] = values.reshape(columns, rows, -1)
    return grid.reshape(grid.shape[0] // side, side, grid.shape[1] // side, side, -1).sum(axis=(1, 3))


open_usage = region_sum(np.where(blocked, 0, usage))
open_capacity = region_sum(np.where(blocked, 0, capacity))
summed = open_usage.sum(axis=2) / np.maximum(open_capacity.sum(axis=2), 1)
ratio = open_usage / np.maximum(open_capacity, 1)
region_blocked = open_capacity == 0
region_x = xs[np.minimum(np.arange(0, columns + side, side), columns)] * scale
region_y = ys[np.minimum(np.arange(0, rows + side, side), rows)] * scale
print(f"summed over open layers, by region of {side} x {side} gcells:"
      f" mean {summed.mean():.1%}, worst {summed.max():.1%}")

# COLOURS
# Usage over capacity, by tenths from 30%.
bins = [0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9]
colours = [0xF0F4F8, 0xC6DBEF, 0x9ECAE1, 0xA1D99B, 0xFEE391, 0xFDAE6B, 0xF16913, 0xC00000]
names = ["below 30%"] + [f"{round(100 * low)} to {round(100 * high)}%" for low, high in zip(bins, bins[1:])] \
    + ["90% and over"]
blocked_colour = 0xB0B0B0
marker_colour = 0xFF00FF
groups = {"u_packer": "transpose", "u_data_store": "data", "u_weight_store": "weight"}

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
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


def text(string, x, y, size, centre=True):
    shape = db.DText(string, db.DTrans(x, y))
    shape.size = size
    shape.font = 2
    shape.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
    shape.valign = db.VAlign.VAlignCenter
    layer("text", 0x000000, width=2).insert(shape)


# One map with its lower left corner at dx, dy: heat by region, macro outlines,
# gcells over capacity.
def draw_map(values, is_blocked, over, title, dx, dy, size, labels):
    bin_of = np.digitize(values, bins)
    for i in range(values.shape[0]):
        for j in range(values.shape[1]):
            key = "blocked" if is_blocked[i, j] else bin_of[i, j]
            colour = blocked_colour if is_blocked[i, j] else colours[bin_of[i, j]]
            layer(key, colour).insert(
                db.DBox(region_x[i] + dx, region_y[j] + dy, region_x[i + 1] + dx, region_y[j + 1] + dy))
    for name, box, _ in macros:
        outline = db.DBox(*(value * scale for value in box)).moved(dx, dy)
        layer("macro", 0x000000, fill=False, width=2).insert(outline)
        if labels:
            bank = re.search(r"\[(\d+)", name).group(1)
            text(f"{groups[name.split('.')[0]]} {bank}", outline.center().x, outline.top - size, size * 0.7)
    for x0, y0, x1, y1 in gcells[over, :4] * scale:
        x, y = (x0 + x1) / 2 + dx, (y0 + y1) / 2 + dy
        layer("marker", marker_colour, fill=False, width=2).insert(db.DBox(x - 2, y - 2, x + 2, y + 2))
    text(title, dx + die[2] * scale / 2, dy + die[3] * scale + 2.5 * size, size * 1.3)


# Each text starts at the middle of its swatch, which hides the text's origin mark.
def legend(x, y, width, size, with_blocked):
    entries = list(zip(names, colours)) + [("blocked by a macro", blocked_colour)] * with_blocked
    for number, (name, colour) in enumerate(entries):
        left = x + (number % 5) * width / 5
        middle = y - (number // 5) * 2.5 * size
        text("   " + name, left, middle, size, centre=False)
        layer(("swatch", number), colour).insert(
            db.DBox(left - size / 2, middle - size / 2, left + size / 2, middle + size / 2))
    bottom = y - 2 * 2.5 * size
    text("magenta squares mark gcells over capacity on a layer", x + width / 2, bottom, size)
    return bottom


def save(png, world, width):
    view.max_hier()
    view.zoom_box(world)
    view.save_image(png, width, round(width * world.height() / world.width()))


die_width = die[2] * scale
die_height = die[3] * scale
draw_map(summed, np.zeros(summed.shape, dtype=bool), (overflow > 0).any(axis=1),
         f"global route usage over capacity, {layer_names[0]} to {layer_names[-1]} summed", 0, 0, 4, True)
bottom = legend(0, -6, die_width, 3, False)
save(png_path, db.DBox(-6, bottom - 4, die_width + 6, die_height + 16), 1200)

# One map a layer, three a row.
if layers_png:
    for shapes in layers.values():
        top.shapes(shapes).clear()
    for number, name in enumerate(layer_names):
        dx = (number % 3) * (die_width + 20)
        dy = -(number // 3) * (die_height + 40)
        draw_map(ratio[:, :, number], region_blocked[:, :, number], overflow[:, number] > 0,
                 f"{name} ({directions[number]})", dx, dy, 8, False)
    bottom = legend(0, -(die_height + 40) - 12, 3 * die_width + 40, 8, True)
    save(layers_png, db.DBox(-10, bottom - 10, 3 * die_width + 50, die_height + 45), 1800)
