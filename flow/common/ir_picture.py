# Map of the static drop on each supply rail, drawn from the sign-off run's own voltage files
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay
import numpy as np
import pandas as pd

ir_folder, def_file, png_out = sys.argv[1:4]
macro_lefs = os.environ.get("MACRO_LEFS", "").split()
sources_file = os.environ.get("SOURCES", "")
title = os.environ["TITLE"]
label_trim = os.environ.get("LABEL_TRIM", "^$")
bin_um = float(os.environ.get("BIN_UM", "1.0"))
rails = ("VDD", "VSS")

# Colour map from no drop to the top of the scale
STOPS = np.array([[0.00, 0x1f, 0x1f, 0x8c], [0.25, 0x1f, 0x8c, 0xe6], [0.50, 0x2e, 0xc8, 0x5a],
                  [0.75, 0xf2, 0xd2, 0x1f], [1.00, 0xe6, 0x2e, 0x1f]])
NO_PINS = (0x26, 0x26, 0x26)


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, STOPS[:, 0], STOPS[:, channel]) for channel in (1, 2, 3)], axis=-1)


# Macro sizes
sizes = {}
for path in macro_lefs:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(),
                                              re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))

# Die, macros and the block pins of the supply nets, read up to the end of both sections
die = None
macros = []
supply_pins = {}
with open(def_file) as layout:
    section = None
    ended = set()
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith(("PINS", "COMPONENTS")):
            section = line.split()[0]
        elif line.startswith(("END PINS", "END COMPONENTS")):
            ended.add(section)
            section = None
            if len(ended) == 2:
                break
        elif section == "PINS":
            if line.lstrip().startswith("- "):
                net = re.search(r"\+ NET (\S+)", line)[1]
                supply = re.search(r"\+ USE (POWER|GROUND)", line) is not None
                shapes = []
            found = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                shapes.append([int(value) / dbu for value in found.groups()])
            found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and supply:
                if found[3] != "N":
                    sys.exit(f"{def_file}: supply pin of {net} in orientation {found[3]}, which is not drawn")
                x, y = int(found[1]) / dbu, int(found[2]) / dbu
                supply_pins.setdefault(net, []).extend((x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in shapes)
                shapes = []
        elif section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found[2] in sizes:
                width, height = sizes[found[2]]
                if found[5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(found[3]) / dbu, int(found[4]) / dbu
                macros.append((found[1].replace("\\", ""), found[2], left, bottom, left + width, bottom + height))
if die is None:
    sys.exit(f"{def_file}: no DIEAREA")

# Drop at every pin that sign-off lists, and its worst in each bin
reports = {}
maps = {}
macro_drops = {}
macro_names = {macro[0] for macro in macros}
for rail in rails:
    with open(os.path.join(ir_folder, f"{rail}.log")) as log:
        report_text = log.read()
    reports[rail] = {key: float(value) for key, value in re.findall(
        r"^(Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)", report_text, re.MULTILINE)}
    if len(reports[rail]) != 3:
        sys.exit(f"{rail}.log: no IR report")
    pins = pd.read_csv(os.path.join(ir_folder, f"{rail}.voltage.csv"))
    drop = np.abs(pins["Voltage"].to_numpy() - reports[rail]["Supply voltage"]) * 1000.0
    columns = int(np.ceil((die[2] - die[0]) / bin_um))
    rows = int(np.ceil((die[3] - die[1]) / bin_um))
    column = np.clip(((pins["X location"].to_numpy() - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((pins["Y location"].to_numpy() - die[1]) / bin_um).astype(int), 0, rows - 1)
    worst = np.full(rows * columns, -1.0)
    np.maximum.at(worst, row * columns + column, drop)
    maps[rail] = worst.reshape(rows, columns)
    names = pins["Instance"].str.replace("\\", "", regex=False)
    macro_drops[rail] = {name: value for name, value in zip(names, drop) if name in macro_names}
    print(f"{rail}: {len(pins)} pins, worst {drop.max():.2f} mV in the file, "
          f"{reports[rail]['Worstcase IR drop'] * 1000:.2f} mV in the report")

top_mv = max(float(np.ceil(maps[rail].max())) for rail in rails)

# Feed points: the configuration's sources, or else the block pins of the net
sources = {}
if sources_file:
    with open(sources_file, "rb") as settings:
        sources = tomllib.load(settings).get("power", {}).get("sources", {})
feeds = {}
for rail in rails:
    if rail in sources:
        feeds[rail] = [(x - 0.6, y - 0.6, x + 0.6, y + 0.6) for _, x, y in sources[rail]]
    else:
        feeds[rail] = supply_pins.get(rail, [])

# Page: the rails side by side for a tall die, one above the other for a wide one
die_width, die_height = die[2] - die[0], die[3] - die[1]
side_by_side = die_height > die_width
gap = 0.06 * max(die_width, die_height)
if side_by_side:
    offsets = [(0.0, 0.0), (die_width + gap, 0.0)]
    maps_width, maps_height = 2 * die_width + gap, die_height
else:
    offsets = [(0.0, die_height + gap), (0.0, 0.0)]
    maps_width, maps_height = die_width, 2 * die_height + gap
scale_left = maps_width + gap
scale_width = 0.03 * max(maps_width, maps_height)
page = db.DBox(-gap / 2, -gap, scale_left + scale_width + 1.2 * gap, maps_height + 1.6 * gap)
pixels_x = int(os.environ.get("WIDTH", "1300"))
pixels_y = int(round(pixels_x * page.height() / page.width()))
text_um = page.width() / pixels_x

view = lay.LayoutView()
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
cell = layout.create_cell("ir")
layers = {name: layout.layer(number, 0, name) for number, name in
          enumerate(("die", "tile", "macro", "bump", "tile_drop", "text", "note"), start=1)}


def text(layer, string, x, y):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.valign = db.VAlign.VAlignCenter
    cell.shapes(layers[layer]).insert(label)


# Height for a tile's label, nearest its middle, clear of the feed points over the tile
def clear_height(left, bottom, right, top, marks):
    over = [(y0, y1) for x0, y0, x1, y1 in marks if x1 > left and x0 < right]
    middle = (bottom + top) / 2
    for step in range(int((top - bottom) / 2)):
        for y in (middle - step, middle + step):
            if all(y + 8 * text_um < y0 or y - 8 * text_um > y1 for y0, y1 in over):
                return y
    return middle


def raster(values, left, bottom, step):
    rows, columns = values.shape
    rgb = np.where((values < 0)[..., None], np.array(NO_PINS, float), colour(values / top_mv)) / 255.0
    image = lay.Image(columns, rows, *(rgb[..., channel].ravel().tolist() for channel in range(3)))
    image.trans = db.DCplxTrans(step, 0, False, db.DVector(left, bottom))
    view.insert_image(image)


for rail, (dx, dy) in zip(rails, offsets):
    raster(maps[rail], die[0] + dx, die[1] + dy, bin_um)
    cell.shapes(layers["die"]).insert(db.DBox(die[0] + dx, die[1] + dy, die[2] + dx, die[3] + dy))
    for name, master, left, bottom, right, top in macros:
        kind = "tile" if master == os.environ.get("TILE_MASTER") else "macro"
        cell.shapes(layers[kind]).insert(db.DBox(left + dx, bottom + dy, right + dx, top + dy))
        if kind == "tile" and name in macro_drops[rail]:
            text("tile_drop", f"{re.sub(label_trim, '', name)} {macro_drops[rail][name]:.2f} mV",
                 left + dx + 8 * text_um, clear_height(left, bottom, right, top, feeds[rail]) + dy)
    for x0, y0, x1, y1 in feeds[rail]:
        cell.shapes(layers["bump"]).insert(db.DBox(x0 + dx, y0 + dy, x1 + dx, y1 + dy))
    report = reports[rail]
    text("text", f"{rail}: worst {report['Worstcase IR drop'] * 1000:.2f} mV "
         f"({report['Percentage drop']:.2f}% of {max(reports[r]['Supply voltage'] for r in rails):.3f} V)",
         die[0] + dx, die[3] + dy + 0.45 * gap)

# Colour scale in mV
steps = 256
ramp = np.repeat(np.linspace(0.0, top_mv, steps)[:, None], max(1, round(scale_width * steps / maps_height)), axis=1)
raster(ramp, scale_left, 0.0, maps_height / steps)
cell.shapes(layers["die"]).insert(db.DBox(scale_left, 0.0, scale_left + scale_width, maps_height))
tick = 1.0 if top_mv <= 10 else 2.0 if top_mv <= 20 else 5.0
for value in np.arange(0.0, top_mv + tick / 2, tick):
    y = maps_height * value / top_mv
    cell.shapes(layers["die"]).insert(db.DBox(scale_left + scale_width, y, scale_left + scale_width + gap / 4, y))
    text("text", f"{value:g}", scale_left + scale_width + gap / 2, y)
text("text", "mV", scale_left, maps_height + 0.45 * gap)

text("text", title, page.left + gap / 4, page.top - 0.4 * gap)
note = "worst drop in each %g um bin; grey: no pins listed" % bin_um
note += "; white: bump feed points" if sources else "; white: the block's supply pins, where it is fed"
if macro_drops[rails[0]]:
    note += "; a tile's value is its one entry in the file"
text("note", note, page.left + gap / 4, page.bottom + 0.5 * gap)

# Layer styles
view.select_cell(cell.cell_index(), index)
view.add_missing_layers()
view.max_hier()
styles = {"die": (0xffffff, 0), "tile": (0xffffff, 0), "macro": (0xb0b0b0, 0), "bump": (0xffffff, 1),
          "tile_drop": (0xffffff, 0), "text": (0xffffff, 0), "note": (0xc0c0c0, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name
    colour_value, solid = styles[name]
    node.frame_color = colour_value
    node.fill_color = colour_value
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    iterator.next()
for key, value in [("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-font", "0"), ("default-font-size", "1"), ("cell-box-text-visible", "false"),
                   ("text-point-mode", "false"), ("apply-text-trans", "true")]:
    view.set_config(key, value)
view.zoom_box(page)
view.save_image(png_out, pixels_x, pixels_y)
print(f"{png_out}: {pixels_x} x {pixels_y} pixels, scale 0 to {top_mv:g} mV")
