# Distinct DRC windows covered by sign-off draws, from the via shapes of each window's GDS, and those an ECO touches
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
die = parser.add_mutually_exclusive_group(required=True)
die.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="um")
die.add_argument("--def", dest="def_file", help="final DEF, to count the level's own windows apart from those over macros")
die.add_argument("--eco", nargs=2, metavar=("START", "ECO"),
                 help="DEF before and after an ECO, to list the windows it touches; the ECO'd DEF serves as --def")
parser.add_argument("--lef", nargs="+", default=[], help="LEFs that give the size of every cell and macro in the DEF")
parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs")
args = parser.parse_args()
if args.eco:
    args.def_file = args.eco[1]

failed = False


def fail(message):
    global failed
    print(f"FAIL {message}")
    failed = True


def section(path, text, name):
    found = re.search(rf"\n{name} (\d+) ;(.*?)\nEND {name}", text, re.S)
    if not found:
        fail(f"{path}: no {name} section")
        return 0, ""
    return int(found.group(1)), found.group(2)


def placements(path, text):
    count, body = section(path, text, "COMPONENTS")
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
    if len(placed) != count:
        fail(f"{path}: {len(placed)} of {count} components placed")
    return placed


# Every wire, via and patch of each routed net, as its layer words, points with stars resolved, and
# what follows them, with its extent in DEF units along the centre lines
def wiring(path, text):
    routes, net = {}, None
    for line in section(path, text, "NETS")[1].splitlines():
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
            routes[net] = []
            continue
        if words[:1] != ["NEW"] and words[:2] != ["+", "ROUTED"]:
            if {"ROUTED", "FIXED", "COVER", "NOSHIELD"} & set(words):
                fail(f"{path}: unread route {line.strip()}")
            continue
        path_text, _, rectangle = line.partition("RECT")
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path_text):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if not points or None in points[0] or net is None:
            fail(f"{path}: unread route {line.strip()}")
            continue
        xs, ys = [x for x, _ in points], [y for _, y in points]
        if rectangle:
            offsets = [int(value) for value in re.findall(r"-?\d+", rectangle)]
            xs, ys = [xs[0] + offsets[0], xs[0] + offsets[2]], [ys[0] + offsets[1], ys[0] + offsets[3]]
        layer = path_text.split("(")[0].split()[1 if words[0] == "NEW" else 2:]
        rest = (path_text.rpartition(")")[2] + rectangle).replace(";", "").split()
        key = (tuple(layer), tuple(points), tuple(rest))
        routes[net].append((key, (min(xs), min(ys), max(xs), max(ys))))
    return routes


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


def cell_windows(master, x, y, orientation):
    across, up = sizes[master] if orientation in ("N", "S", "FN", "FS") else reversed(sizes[master])
    left, bottom = int(x) / scale, int(y) / scale
    return windows_of(left, bottom, left + across, bottom + up)


def route_windows(routes):
    return set().union(*(windows_of(*(value / scale for value in box)) for _, box in routes))


# Own windows and windows over macros
# A window is the level's own when one of its standard cells or a wire or via of its routed nets lies
# in it, wires taken along their centre lines. The supply grid is left out, because its M7 to M9
# straps cross every window of the top.
if args.def_file:
    own, macros, unsized = set(), {}, set()
    placed = placements(args.def_file, definition)
    for name, master, x, y, orientation in placed:
        if master not in sizes:
            unsized.add(master)
            continue
        covered = cell_windows(master, x, y, orientation)
        if master in blocks:
            for window in covered:
                macros.setdefault(window, set()).add(master)
        else:
            own |= covered
    if unsized:
        fail(f"no LEF gives the size of {', '.join(sorted(unsized))}")

    routed = wiring(args.def_file, definition)
    for routes in routed.values():
        own |= route_windows(routes)

# Windows the ECO touches
# A cell that is new, gone, moved or of another master touches the windows of its old and new place,
# and a net whose wiring differs in any wire or via touches every window of its old and new wiring.
# The old wiring counts too, because the shapes of the net that stay there are merged anew.
if args.eco:
    start_file = args.eco[0]
    start = open(start_file).read()

    # Units, die, rows, pins and supply must be equal, since a change there is placed in no window.
    def outside(text):
        return re.sub(r"\n(COMPONENTS|NETS) \d+ ;.*?\nEND \1", "", text, flags=re.S)
    if outside(start) != outside(definition):
        fail(f"{start_file} and {args.def_file} differ outside their components and nets")

    before = {name: place for name, *place in placements(start_file, start)}
    after = {name: place for name, *place in placed}
    cells = {"new": [], "gone": [], "moved": [], "of another master": []}
    touched_cells, unsized = set(), set()
    for name in sorted(before.keys() | after.keys()):
        old, new = before.get(name), after.get(name)
        if old == new:
            continue
        if old is None:
            cells["new"].append(name)
        elif new is None:
            cells["gone"].append(name)
        elif old[0] != new[0]:
            cells["of another master"].append(name)
        if old and new and old[1:] != new[1:]:
            cells["moved"].append(name)
        for place in (old, new):
            if place and place[0] in sizes:
                touched_cells |= cell_windows(*place)
            elif place:
                unsized.add(place[0])
    if unsized:
        fail(f"no LEF gives the size of {', '.join(sorted(unsized))}")

    start_routed = wiring(start_file, start)
    rewired = sorted(net for net in start_routed.keys() | routed.keys()
                     if sorted(start_routed.get(net, [])) != sorted(routed.get(net, [])))
    touched_wiring = set()
    for net in rewired:
        touched_wiring |= route_windows(start_routed.get(net, []) + routed.get(net, []))
    touched = touched_cells | touched_wiring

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
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"{path}: unreadable ({error})")
            continue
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

    # A draw still running has cut windows that it has not checked yet.
    checked = [path for path in files if os.path.exists(path[:-len(".gds")] + ".lyrdb")]
    if files and (len(checked) != len(files) or not os.path.exists(f"{folder}/drc/violations.txt")):
        fail(f"{folder}: draw not finished, {len(checked)} of {len(files)} windows checked")
    print(f"{folder}: {len(windows)} windows")
    drawn |= windows

print(f"distinct windows over {len(args.draws)} draws: {len(drawn)} of {columns * rows}")


def print_by_row(windows):
    for row in sorted({row for _, row in windows}):
        spans = []
        for column in sorted(column for column, other in windows if other == row):
            if spans and spans[-1][1] == column - 1:
                spans[-1][1] = column
            else:
                spans.append([column, column])
        text = ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in spans)
        print(f"  row {row} (y {row * pitch_y:.1f} to {(row + 1) * pitch_y:.1f} um), columns {text}")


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
    print_by_row(missed)

# Coverage of the ECO
if args.eco:
    print("ECO cells: " + ", ".join(f"{len(names)} {kind}" for kind, names in cells.items()))
    print(f"ECO nets with other wiring: {len(rewired)} of {len(start_routed.keys() | routed.keys())}")
    print(f"touched windows: {len(touched)} ({len(touched_cells)} by cells, {len(touched_wiring)} by wiring)")
    for column, row in sorted(touched, key=lambda window: (window[1], window[0])):
        state = "drawn" if (column, row) in drawn else "in no draw"
        print(f"  column {column} row {row}: x {column * pitch_x:.2f} to {(column + 1) * pitch_x:.2f} um, "
              f"y {row * pitch_y:.2f} to {(row + 1) * pitch_y:.2f} um, {state}")
    print(f"touched: {len(touched & drawn)} of {len(touched)} drawn")
    if touched - drawn:
        fail(f"touched windows in no draw: {len(touched - drawn)} (columns of {pitch_x:.2f} um from x = 0)")
        print_by_row(touched - drawn)

sys.exit(1 if failed else 0)
