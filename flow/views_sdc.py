#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_sdc.py    Run-time copy of a mode's constraints for the views
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

parser = argparse.ArgumentParser(description="Flatten a mode's SDC, optionally without set_driving_cell.")
parser.add_argument("sdc", type=Path, help="the mode's SDC, such as constraints/func.sdc")
parser.add_argument("--output", required=True, type=Path)
parser.add_argument("--no-driver", action="store_true", help="leave out every set_driving_cell line")
args = parser.parse_args()

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
DRIVER = re.compile(r"^\s*set_driving_cell\b")


def flatten(path, depth=0):
    if depth > 4:
        sys.exit(f"views_sdc: sources nest too deep at {path}")
    lines = []
    dropped = 0
    for line in path.read_text().splitlines():
        found = SOURCE.match(line)
        if found:
            child = (ROOT / found.group(1)) if not Path(found.group(1)).is_absolute() else Path(found.group(1))
            if not child.exists():
                sys.exit(f"views_sdc: {path} sources {found.group(1)}, which does not exist")
            inner, inner_dropped = flatten(child, depth + 1)
            lines.append(f"# ---- from {found.group(1)}")
            lines.extend(inner)
            lines.append(f"# ---- end of {found.group(1)}")
            dropped += inner_dropped
        elif args.no_driver and DRIVER.match(line):
            lines.append(f"# views: left out: {line.strip()}")
            dropped += 1
        else:
            lines.append(line)
    return lines, dropped


lines, dropped = flatten(args.sdc)
if args.no_driver:
    if dropped == 0:
        sys.exit(f"views_sdc: {args.sdc} has no set_driving_cell line; nothing was left out")
    if any(DRIVER.match(line) for line in lines):
        sys.exit("views_sdc: a set_driving_cell line is still in the copy")

header = [
    f"# Run-time copy of {args.sdc} for the hand-off views, made by flow/views_sdc.py.",
    "# The clock tree is built: clocks.tcl propagates the clocks.",
]
if args.no_driver:
    header.append(f"# {dropped} set_driving_cell line(s) left out.")
header.append("set ::clock_tree_built 1")
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n".join(header + lines) + "\n")
print(f"views_sdc: {args.output}: {len(lines)} lines, {dropped} set_driving_cell line(s) left out")
