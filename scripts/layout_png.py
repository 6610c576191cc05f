#!/usr/bin/env python3
# ============================================================================
# layout_png.py  Layout picture of a DEF or GDS
# ============================================================================
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# ---------------------------------------------------------------- read
options = db.LoadLayoutOptions()
if args.layout.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for pattern in args.lef for path in sorted(glob.glob(pattern))]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.produce_placement_blockages = True
    lefdef.produce_special_routes = False

view = lay.LayoutView()
view.load_layout(args.layout, options, True)
view.max_hier()

cell_box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(cell_box.enlarged(cell_box.width() * 0.01, cell_box.height() * 0.01))
box = cell_box
height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
view.save_image(args.png, args.width, height)
print(f"wrote {args.png} ({args.width} x {height})")
