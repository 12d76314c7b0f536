# Distinct DRC windows covered by sign-off draws, from the via shapes of each window's GDS
import argparse
import glob
import math
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs")
args = parser.parse_args()

# The deck cuts the die into 10 um windows at most, evenly over its width and height.
width, height = args.die
columns, rows = math.ceil(width / 10), math.ceil(height / 10)
pitch_x, pitch_y = width / columns, height / rows

# Via shapes are clipped to the window and a small margin, where wires may run past it. The widest
# via layer that still fits a window gives its place.
via_layers = (18, 21, 25, 35, 45, 55, 65, 75, 85)

covered = set()
failed = False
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
            print(f"FAIL {path}: no via shape, window unknown")
            failed = True
            continue
        centre = max(boxes, key=lambda box: box.area()).center()
        x, y = centre.x, centre.y
        windows.add((int(x / pitch_x), int(y / pitch_y)))
    if len(windows) != len(files) or not files:
        print(f"FAIL {folder}: {len(files)} window files gave {len(windows)} windows")
        failed = True
    print(f"{folder}: {len(windows)} windows")
    covered |= windows

print(f"distinct windows over {len(args.draws)} draws: {len(covered)} of {columns * rows}")
sys.exit(1 if failed else 0)
