#!/usr/bin/env python3
# ------------------------------------------------------------------
# tm2_cases.py    TopMetal2 layouts that break and keep the wide-line space
# ------------------------------------------------------------------

import argparse
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Write two small TopMetal2 layouts for check_tm2.py.")
parser.add_argument("--output", default=Path("build/gds/tests"), type=Path)
args = parser.parse_args()

TOP = "kws_chip"
TM2 = (134, 0)


def box(x0, y0, x1, y1):
    return db.DPolygon(db.DBox(x0, y0, x1, y1))


def rotated(polygon, degrees):
    return polygon.transformed(db.DCplxTrans(1.0, degrees, False, 0.0, 0.0))


# Each case sits in its own 400 um square
def place(polygons, slot):
    shift = db.DTrans(db.DVector(400.0 * (slot % 4), 400.0 * (slot // 4)))
    return [polygon.transformed(shift) for polygon in polygons]


# ---- Broken: each gives one place -----------------------------------

broken = [
    # Wide strap and a signal line 4 um away over 100 um
    [box(0, 0, 10, 200), box(14, 50, 16, 150)],
    # Two wide straps 4.99 um apart over 60 um
    [box(0, 0, 6, 100), box(10.99, 20, 16.99, 80)],
    # Slot of 3 um into one wide polygon, 80 um deep
    [box(0, 0, 27, 12), box(0, 12, 12, 92), box(15, 12, 27, 92)],
    # Two wide lines at 45 degrees, 4.5 um apart over 80 um
    [rotated(box(0, 0, 120, 8), 45), rotated(box(20, 12.5, 100, 18.5), 45)],
]

# ---- Kept: none gives a place -----------------------------------------

kept = [
    # Exactly 5 um from a wide strap
    [box(0, 0, 10, 200), box(15, 0, 17, 200)],
    # 3 um from a wide strap over exactly 50 um
    [box(0, 0, 10, 200), box(13, 50, 15, 100)],
    # Lines of exactly 5 um, 2.5 um apart
    [box(0, 0, 5, 100), box(7.5, 0, 12.5, 100)],
    # Line end 2 um from a wide strap
    [box(0, 0, 10, 200), box(12, 100, 112, 102)],
    # Wide for 40 um only, then 3 um wide, with a line 3 um away along it all
    [box(0, 0, 10, 40), box(0, 40, 3, 140), box(13, 0, 15, 140)],
]


def write(cases, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    layer = layout.layer(*TM2)
    for slot, polygons in enumerate(cases):
        for polygon in place(polygons, slot):
            top.shapes(layer).insert(polygon)
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    print(f"wrote {path}: {len(cases)} cases")


write(broken, args.output / "tm2_broken.gds")
write(kept, args.output / "tm2_kept.gds")
