# Streams a level's final DEF to GDS with the kit's cell, SRAM and hardened block layouts merged in
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF reading
# Cells come in as empty placeholders, filled from their own GDS below. Outlines, regions and
# blockages of the placement stay out of the mask data.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = os.path.abspath(args.map)
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.produce_pin_names = False
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
lefdef.produce_lef_labels = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_fills = True

layout = db.Layout()
layout.read(args.def_file, options)
if layout.cell(args.top) is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# Cell layouts
# The first file that holds a cell gives its layout; a hardened block brings the kit's cells again,
# which are taken as they already stand.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.gds:
    layout.read(path, merge)

# The libraries' unused cells go, so the design's cell is the only top cell.
for cell in list(layout.top_cells()):
    if cell.name != args.top:
        cell.prune_cell()

empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# No time stamps, so the same database always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: {args.out}, {layout.cells()} cells")
