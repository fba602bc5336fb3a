#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_antenna.py    Result of the strict antenna deck, by rule and ratio
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db  # noqa: F401  (binds the shape types that rdb returns)
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Judge the strict antenna deck's report.")
parser.add_argument("lyrdb", type=Path)
parser.add_argument("--stand", type=float, default=220.0, help="largest ratio that may stand")
parser.add_argument("--report", type=Path, default=None)
args = parser.parse_args()

if not args.lyrdb.exists():
    sys.exit(f"fill_antenna: no report at {args.lyrdb}")

# Each rule judges a cumulative ratio: the sum of the per-layer ratios
# that the deck keeps on each gate, up to the rule's layer.
METALS = [("Metal1", "m1_ratio"), ("Metal2", "m2_ratio"), ("Metal3", "m3_ratio"), ("Metal4", "m4_ratio"),
          ("Metal5", "m5_ratio"), ("TopMetal1", "tm1_ratio"), ("TopMetal2", "tm2_ratio")]
VIAS = [("Via1", "v1_ratio"), ("Via2", "v2_ratio"), ("Via3", "v3_ratio"), ("Via4", "v4_ratio"),
        ("TopVia1", "tv1_ratio"), ("TopVia2", "tv2_ratio")]


def cumulative_ratio(rule, properties):
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", rule)
    if not match:
        return None
    steps = METALS if match.group(1) in "be" else VIAS
    names = [name for name, _ in steps]
    if match.group(2) not in names:
        return None
    total = 0.0
    for name, key in steps[:names.index(match.group(2)) + 1]:
        if key not in properties:
            return None
        total += properties[key]
    return total


def limit_of(description):
    match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
    return float(match.group(1)) if match else None


database = rdb.ReportDatabase("")
database.load(str(args.lyrdb))

lines = []
violations = []
counts = Counter()
for category in database.each_category():
    if category.num_items() == 0:
        continue
    rule = category.name()
    limit = limit_of(category.description)
    for item in database.each_item_per_category(category.rdb_id()):
        box = None
        properties = {}
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox() if box is None else box + value.polygon().bbox()
            elif value.is_box():
                box = value.box() if box is None else box + value.box()
            elif value.tag_id and value.is_float():
                properties[database.tag_name(value.tag_id).lstrip("#")] = value.float()
        ratio = cumulative_ratio(rule, properties)
        violations.append((rule, limit, ratio, box, properties))
        counts[rule] += 1

lines.append(f"strict antenna deck: {len(violations)} violations in {len(counts)} rules ({args.lyrdb})")
for rule, count in sorted(counts.items()):
    lines.append(f"  {rule:20s} {count}")

failing = 0
for rule, limit, ratio, box, properties in sorted(violations, key=lambda v: (v[0], -(v[2] or 1e9))):
    where = "" if box is None else f"({box.center().x:.2f}, {box.center().y:.2f}) um"
    # Only the ratio rules with the limit of 200 have the note's allowance
    stands = ratio is not None and limit == 200.0 and ratio <= args.stand
    verdict = "stands" if stands else "FAIL"
    if not stands:
        failing += 1
    shown = "unknown" if ratio is None else f"{ratio:.1f}"
    lines.append(f"{verdict:6s} {rule:18s} ratio {shown:>8s} (limit {limit}) at {where}")
    layers = " ".join(f"{key}={value:.1f}" for key, value in sorted(properties.items()) if value)
    if layers:
        lines.append(f"       per layer: {layers}")

if failing:
    lines.append(f"FAIL  {failing} violations above a ratio of {args.stand:g}")
else:
    lines.append(f"PASS  no violation above a ratio of {args.stand:g} ({len(violations)} may stand)")

text = "\n".join(lines)
print(text)
if args.report:
    args.report.write_text(text + "\n")
sys.exit(1 if failing else 0)
