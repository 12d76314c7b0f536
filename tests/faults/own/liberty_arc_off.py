"""Tile figures taken from a view itself, with one arc 30 ps off: the comparison must catch that arc."""

import sys

sys.path.insert(0, "checks")
from liberty_accuracy import read_view

view, target, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
arcs = read_view(view)
kinds = ("setup_rising", "hold_rising", "rising_edge", "max_clock_tree_path", "min_clock_tree_path")
compared = sorted(item for item in arcs.items() if item[0][1] in kinds)
with open(target, "w") as out:
    for index, ((pin, kind, edge), value) in enumerate(compared):
        out.write(f"{pin} {kind} {edge} {value + (shift if index == 0 else 0.0)}\n")
