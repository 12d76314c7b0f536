# GDS of a routed level: its DEF with the kit's cell layouts and any hardened block's GDS
import fnmatch
import os
import sys

import klayout.db as db

technology_file, def_file, gds_out = sys.argv[1:4]
lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
cell_layouts = os.environ["CELL_GDS"].split() + os.environ.get("MACRO_GDS", "").split()
black_boxes = os.environ.get("BLACK_BOXES", "").split()

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, which loses the vias for a DEF
# from anywhere else, so every LEF is given here with its full path.
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in cell_layouts]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell needs its layout. Only the black boxes (the kit's SRAMs, which have none) may
# stay empty, and the sign-off decks take them by their LEF pins.
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
empty = sorted(name for name in used if layout.cell(name).is_empty())
missing = [name for name in empty if not any(fnmatch.fnmatch(name, box) for box in black_boxes)]
if missing:
    sys.exit(f"cells without a layout: {' '.join(missing[:20])}")

# No time stamps, so that the same DEF always gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print(f"{gds_out}: top cell {top.name}, {top.child_instances()} instances of {len(used)} cells, "
      f"black boxes {' '.join(empty) or 'none'}")
