"""deliberate test bug: one GatPoly rectangle (0.13 x 0.50 um) is added to the top cell of a metal-only ECO's GDS."""

import sys

import klayout.db as db

path = sys.argv[1] if len(sys.argv) > 1 else "build/rast_top_metal_eco/final.gds"
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
gate_poly = layout.layer(5, 0)

# First free spot along a row near spare group g08, so that the new shape overlaps no gate
dbu = layout.dbu
width = int(round(0.13 / dbu))
height = int(round(0.50 / dbu))
spot = None
for step in range(200):
    x = int(round((144.5 + 0.48 * step) / dbu))
    y = int(round(1138.5 / dbu))
    box = db.Box(x, y, x + width, y + height)
    near = db.Region(top.begin_shapes_rec_touching(gate_poly, box.enlarged(int(round(0.2 / dbu)))))
    if near.is_empty():
        spot = box
        break
if spot is None:
    raise SystemExit("no free spot for the GatPoly rectangle in " + path)

top.shapes(gate_poly).insert(spot)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"added a GatPoly rectangle at ({spot.left * dbu:.3f}, {spot.bottom * dbu:.3f}) um")
