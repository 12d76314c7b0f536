# Distinct DRC windows covered by sign-off draws, from the via shapes of each window's GDS
import argparse
import glob
import math
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
die = parser.add_mutually_exclusive_group(required=True)
die.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="um")
die.add_argument("--def", dest="def_file", help="final DEF, to count the level's own windows apart from those over macros")
parser.add_argument("--lef", nargs="+", default=[], help="LEFs that give the size of every cell and macro in the DEF")
parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs")
args = parser.parse_args()

failed = False


def fail(message):
    global failed
    print(f"FAIL {message}")
    failed = True


# Die from the DEF
if args.def_file:
    sizes, blocks = {}, set()
    for path in args.lef:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                master = words[1] if words[0] == "MACRO" else None
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
    definition = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition).groups()
    width, height = (int(corners[2]) - int(corners[0])) / scale, (int(corners[3]) - int(corners[1])) / scale
else:
    width, height = args.die

# The deck cuts the die into 10 um windows at most, evenly over its width and height.
columns, rows = math.ceil(width / 10), math.ceil(height / 10)
pitch_x, pitch_y = width / columns, height / rows


def windows_of(left, bottom, right, top):
    return {(column, row)
            for column in range(max(0, int(left / pitch_x)), min(columns - 1, int(right / pitch_x)) + 1)
            for row in range(max(0, int(bottom / pitch_y)), min(rows - 1, int(top / pitch_y)) + 1)}


# Own windows and windows over macros
# A window is the level's own when one of its standard cells or a wire or via of its routed nets lies
# in it, wires taken along their centre lines. The supply grid is left out, because its M7 to M9
# straps cross every window of the top.
if args.def_file:
    own, macros, unsized = set(), {}, set()
    components = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", definition, re.S)
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components.group(2))
    if len(placed) != int(components.group(1)):
        fail(f"{args.def_file}: {len(placed)} of {components.group(1)} components placed")
    for name, master, x, y, orientation in placed:
        if master not in sizes:
            unsized.add(master)
            continue
        across, up = sizes[master] if orientation in ("N", "S", "FN", "FS") else reversed(sizes[master])
        left, bottom = int(x) / scale, int(y) / scale
        covered = windows_of(left, bottom, left + across, bottom + up)
        if master in blocks:
            for window in covered:
                macros.setdefault(window, set()).add(master)
        else:
            own |= covered
    if unsized:
        fail(f"no LEF gives the size of {', '.join(sorted(unsized))}")

    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", definition, re.S).group(1)
    for line in nets.splitlines():
        if "ROUTED" not in line and "NEW" not in line:
            continue
        path, _, rectangle = line.partition("RECT")
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if not points or None in points[0]:
            fail(f"{args.def_file}: unread route {line.strip()}")
            continue
        xs, ys = [x for x, _ in points], [y for _, y in points]
        if rectangle:
            offsets = [int(value) for value in re.findall(r"-?\d+", rectangle)]
            xs, ys = [xs[0] + offsets[0], xs[0] + offsets[2]], [ys[0] + offsets[1], ys[0] + offsets[3]]
        own |= windows_of(min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)

# Windows of each draw
# Via shapes are clipped to the window and a small margin, where wires may run past it. The widest
# via layer that still fits a window gives its place.
via_layers = (18, 21, 25, 35, 45, 55, 65, 75, 85)

drawn = set()
for folder in args.draws:
    windows = set()
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = []
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer not in via_layers:
                continue
            region = db.Region(top.begin_shapes_rec(layer))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() < 1.3 * pitch_x and box.height() < 1.3 * pitch_y:
                boxes.append(box)
        if not boxes:
            fail(f"{path}: no via shape, window unknown")
            continue
        centre = max(boxes, key=lambda box: box.area()).center()
        x, y = centre.x, centre.y
        windows.add((int(x / pitch_x), int(y / pitch_y)))
    if len(windows) != len(files) or not files:
        fail(f"{folder}: {len(files)} window files gave {len(windows)} windows")
    print(f"{folder}: {len(windows)} windows")
    drawn |= windows

print(f"distinct windows over {len(args.draws)} draws: {len(drawn)} of {columns * rows}")

# Coverage by class
if args.def_file:
    classes = {}
    for column in range(columns):
        for row in range(rows):
            window = (column, row)
            if window in own:
                label = "own"
            elif window in macros:
                label = "over " + " and ".join(sorted(macros[window])) + " only"
            else:
                label = "empty"
            classes.setdefault(label, set()).add(window)
    for label, windows in sorted(classes.items(), key=lambda item: item[0] != "own"):
        print(f"{label}: {len(windows & drawn)} of {len(windows)} drawn")

    missed = own - drawn
    print(f"own windows in no draw: {len(missed)} (columns of {pitch_x:.2f} um from x = 0)")
    for row in sorted({row for _, row in missed}):
        spans = []
        for column in sorted(column for column, other in missed if other == row):
            if spans and spans[-1][1] == column - 1:
                spans[-1][1] = column
            else:
                spans.append([column, column])
        text = ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in spans)
        print(f"  row {row} (y {row * pitch_y:.1f} to {(row + 1) * pitch_y:.1f} um), columns {text}")

sys.exit(1 if failed else 0)
