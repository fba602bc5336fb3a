#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_tm2.py    TopMetal2 spacing beside wide lines
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np
import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]

parser = argparse.ArgumentParser(
    description="Fail where two TopMetal2 lines, one wider than WIDTH, run side by side "
                "for more than RUN and stand less than SPACE apart.")
parser.add_argument("gds", nargs="?", default=ROOT / "build/flow/kws_chip.gds", type=Path)
parser.add_argument("--top", default="kws_chip")
parser.add_argument("--layer", default=134, type=int)
parser.add_argument("--datatypes", default="0,2,22", help="drawing, pin and filler")
parser.add_argument("--space", default=5.0, type=float)
parser.add_argument("--width", default=5.0, type=float)
parser.add_argument("--run", default=50.0, type=float)
parser.add_argument("--report", type=Path, help="also write the places to this file")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  tm2_space  {message}")
    sys.exit(2)


if not args.gds.exists():
    fail(f"no layout at {args.gds}")
layout = db.Layout()
try:
    layout.read(str(args.gds))
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")

dbu = layout.dbu
space = int(round(args.space / dbu))
run = int(round(args.run / dbu))
half_width = int(round(args.width / dbu / 2))

# ---- Metal and its wide parts -------------------------------------

metal = db.Region()
for datatype in [int(text) for text in args.datatypes.split(",")]:
    index = layout.find_layer(args.layer, datatype)
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    fail(f"no shapes on layer {args.layer} in {args.top}")

# Shrinking by half the width and growing back keeps the parts of a line
# that are wider than the width; a line of exactly that width vanishes.
wide = metal.sized(-half_width).sized(half_width) & metal


# ---- Edges ---------------------------------------------------------

# Edges of merged polygons run with the metal on their right, so the
# outward normal is the left one.
def edge_array(edges, minimum):
    rows = []
    for edge in edges.each():
        if edge.length() > minimum:
            rows.append((edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y))
    return np.array(rows, dtype=np.float64).reshape(-1, 4)


# Only the boundary of the wide parts counts on the wide side, and only
# edges longer than the run can have a run longer than it.
wide_edges = edge_array(metal.edges() & wide.edges(), run)
all_edges = edge_array(metal.edges(), run)

violations = []
closest = None
if len(wide_edges) and len(all_edges):
    start = all_edges[:, 0:2]
    direction = all_edges[:, 2:4] - start
    length = np.hypot(direction[:, 0], direction[:, 1])
    unit = direction / length[:, None]

    for x1, y1, x2, y2 in wide_edges:
        a_length = np.hypot(x2 - x1, y2 - y1)
        a_unit = np.array([x2 - x1, y2 - y1]) / a_length
        outward = np.array([-a_unit[1], a_unit[0]])

        # Facing edges run the other way
        facing = np.abs(unit @ a_unit + 1.0) < 1e-6
        if not facing.any():
            continue
        b_start = start[facing]
        b_end = b_start + direction[facing]
        relative_start = b_start - (x1, y1)
        relative_end = b_end - (x1, y1)
        gap_start = relative_start @ outward
        gap_end = relative_end @ outward
        along_start = relative_start @ a_unit
        along_end = relative_end @ a_unit
        overlap = np.minimum(a_length, np.maximum(along_start, along_end)) - \
            np.maximum(0.0, np.minimum(along_start, along_end))
        gap = np.minimum(gap_start, gap_end)
        beside = (gap > 0) & (np.abs(gap_start - gap_end) < 1.0) & (overlap > run)
        if not beside.any():
            continue
        nearest = np.nonzero(beside)[0][np.argmin(gap[beside])]
        if closest is None or gap[nearest] < closest[0]:
            closest = (gap[nearest], x1 + a_unit[0] * a_length / 2, y1 + a_unit[1] * a_length / 2)
        for b_index in np.nonzero(beside & (gap < space))[0]:
            lo = max(0.0, min(along_start[b_index], along_end[b_index]))
            x = x1 + a_unit[0] * (lo + overlap[b_index] / 2) + outward[0] * gap[b_index] / 2
            y = y1 + a_unit[1] * (lo + overlap[b_index] / 2) + outward[1] * gap[b_index] / 2
            violations.append((x * dbu, y * dbu, gap[b_index] * dbu, overlap[b_index] * dbu))

# ---- Report --------------------------------------------------------

# Each place is seen from both lines when both are wide: keep one
places = sorted({(round(x, 3), round(y, 3), round(gap, 3), round(length, 3))
                 for x, y, gap, length in violations})
lines = [f"at ({x:.3f}, {y:.3f}) um: {gap:.3f} um apart over {length:.3f} um"
         for x, y, gap, length in places]
if args.report:
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("".join(line + "\n" for line in lines))
for line in lines:
    print(f"  {line}")

summary = f"{metal.count()} polygons, {wide.count()} wide parts, {len(wide_edges)} wide edges over {args.run:g} um; "
if closest is None:
    summary += "no line runs beside a wide one that far"
else:
    summary += f"closest such pair {closest[0] * dbu:.3f} um, near ({closest[1] * dbu:.1f}, {closest[2] * dbu:.1f}) um"
if places:
    print(f"FAIL  tm2_space  {len(places)} places under {args.space:g} um in {args.gds}: {summary}")
    sys.exit(1)
print(f"PASS  tm2_space  {args.gds}: {summary}")
