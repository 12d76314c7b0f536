# One rule of the kit's KLayout deck over a whole GDS, in tiles
import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db  # noqa: F401, binds the shapes that the marker database returns
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Run one rule of the flow's ASAP7 deck over every part of a GDS.")
parser.add_argument("rule", help="rule name as the deck outputs it, such as V0.M1.AUX.3")
parser.add_argument("gds")
parser.add_argument("report", help="marker database to write (.lyrdb)")
parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms/asap7/drc/asap7.lydrc"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile-um", type=float, default=20.0)
arguments = parser.parse_args()


def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(2)


# Rule and the layers it reads
# The deck's script is taken as it stands: the line that outputs the rule, and every assignment
# that line depends on, in the deck's order.
script = ElementTree.parse(arguments.deck).getroot().findtext("text")
lines = script.splitlines()
assignments = {}
for number, line in enumerate(lines):
    match = re.match(r"^\s*([a-z_][a-z0-9_]*)\s*=(?!=)", line)
    if match:
        assignments.setdefault(match.group(1), []).append(number)
outputs = [number for number, line in enumerate(lines) if f'output("{arguments.rule}"' in line]
if not outputs:
    fail(f"{arguments.rule}: no such rule in {arguments.deck}")

needed = set(outputs)
pending = list(outputs)
while pending:
    number = pending.pop()
    for name in re.findall(r"\b([a-z_][a-z0-9_]*)\b", lines[number]):
        for definition in assignments.get(name, []):
            if definition < number and definition not in needed:
                needed.add(definition)
                pending.append(definition)

# Run
# Tiles with a border of 1 um see every neighbour that a rule of a few nanometres needs, and a
# marker on a tile line is merged away by the box comparison below.
body = "\n".join(lines[number] for number in sorted(needed))
if os.path.exists(arguments.report):
    os.remove(arguments.report)
with tempfile.TemporaryDirectory() as folder:
    runset = os.path.join(folder, "rule.drc")
    with open(runset, "w") as handle:
        handle.write(f"source($input)\nreport(\"{arguments.rule}\", $report)\n")
        handle.write(f"tiles({arguments.tile_um}.um)\ntile_borders(1.um)\nthreads({arguments.threads})\n")
        handle.write(body + "\n")
    run = subprocess.run(["klayout", "-b", "-r", runset, "-rd", f"input={os.path.abspath(arguments.gds)}",
                          "-rd", f"report={os.path.abspath(arguments.report)}"], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(arguments.report):
        sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
        fail(f"{arguments.rule}: KLayout failed on {arguments.gds}")

# Markers
database = rdb.ReportDatabase("")
database.load(arguments.report)
boxes = set()
for item in database.each_item():
    for value in item.each_value():
        if value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_box():
            shape = value.box()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_edge():
            shape = value.edge().bbox()
        else:
            fail(f"{arguments.rule}: marker of an unknown kind in {arguments.report}")
        boxes.add((round(shape.left, 3), round(shape.bottom, 3), round(shape.right, 3), round(shape.top, 3)))
for box in sorted(boxes):
    print(f"{arguments.rule} marker at ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f}) um")
print(f"{arguments.rule}: {len(boxes)} markers in {arguments.gds}")
sys.exit(1 if boxes else 0)
