#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_shapes.py    The metal fill of the GDS as boxes for the timer
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import klayout.db as db

TOP = "kws_chip"
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
FILLER = 22

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", type=Path)
parser.add_argument("--def", dest="def_file", type=Path, required=True)
parser.add_argument("--output", type=Path, required=True)
parser.add_argument("--layers", default=",".join(METALS),
                    help="metal layers to take, by LEF name")
parser.add_argument("--grow", type=float, default=0.0,
                    help="grow every box by this much (um) on each side; for the negative test only")
args = parser.parse_args()

if not args.gds.exists():
    sys.exit(f"fill_shapes: no GDS at {args.gds}")
if not args.def_file.exists():
    sys.exit(f"fill_shapes: no DEF at {args.def_file}")
# A DEF written again after the GDS may still be the same layout (the
# flow repeats exactly), so an older GDS is only a warning.
if args.def_file.stat().st_mtime > args.gds.stat().st_mtime:
    print(f"WARNING fill_shapes: {args.gds} is older than {args.def_file}; "
          f"its fill belongs to the DEF it was made from (make gds)")

def_units = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
            break
if def_units is None:
    sys.exit(f"fill_shapes: no UNITS in {args.def_file}")

names = [name.strip() for name in args.layers.split(",") if name.strip()]
unknown = [name for name in names if name not in METALS]
if unknown:
    sys.exit(f"fill_shapes: unknown layers {unknown}")

# Only the fill layers are read, which keeps the 200 MB stream small
options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
for index, name in enumerate(names):
    layer_map.map(db.LayerInfo(METALS[name], FILLER), index)
options.layer_map = layer_map
options.create_other_layers = False
layout = db.Layout()
layout.read(str(args.gds), options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"fill_shapes: no cell {TOP} in {args.gds}")

scale = def_units * layout.dbu  # DEF units per GDS unit
if abs(scale - round(scale)) > 1e-9:
    sys.exit(f"fill_shapes: GDS unit {layout.dbu} um does not divide into DEF units 1/{def_units} um")
scale = int(round(scale))
grow = int(round(args.grow / layout.dbu))

total = 0
with open(args.output, "w") as sink:
    for name in names:
        index = layout.find_layer(METALS[name], FILLER)
        count = 0
        if index is not None:
            # Fill is placed in the top cell only; a fill shape in a
            # subcell would be some other cell's and is not read.
            region = db.Region(top.shapes(index))
            if grow:
                region = region.sized(grow)
            for polygon in region.each():
                # Every piece is a box, but any other shape is cut into boxes
                boxes = [polygon.bbox()] if polygon.is_box() else \
                    [piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
                for box in boxes:
                    sink.write(f"{name} {box.left * scale} {box.bottom * scale} "
                               f"{box.right * scale} {box.top * scale}\n")
                    count += 1
        print(f"fill {name:10s} {count} boxes")
        total += count
print(f"fill total {total} boxes from {args.gds}")
