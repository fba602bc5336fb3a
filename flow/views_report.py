#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_report.py    Table of the hand-off views and their read-back
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Summarize the hand-off views.")
parser.add_argument("--views", default="build/views", type=Path)
parser.add_argument("--output", type=Path)
args = parser.parse_args()

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "bist", "shift", "capture"]

# (view, file, read-back stamp)
VIEWS = [("GDS, seal ring and fill", "kws_chip.gds", "gds"),
         ("LEF abstract [1]", "kws_chip.lef", "model_typ")] + \
        [(f"Liberty, {corner}", f"lib/kws_chip_{corner}.lib", f"model_{corner}") for corner in CORNERS] + \
        [("Netlist", "kws_chip.v", "netlist"),
         ("Netlist with supplies", "kws_chip.pg.v", "pgnet"),
         ("SPEF, nominal rules", "spef/kws_chip.nom.spef", "spef")] + \
        [(f"SDC, {mode}", f"sdc/kws_chip.{mode}.sdc", f"sdc_{mode}") for mode in MODES]


def size_text(size):
    for unit, scale in (("MB", 1e6), ("kB", 1e3)):
        if size >= scale:
            return f"{size / scale:.1f} {unit}"
    return f"{size} B"


lines = []
faults = []
lines.append(f"{'View':<26} {'File':<26} {'Size':>10}  Read-back")
lines.append("-" * 110)
for view, name, stamp in VIEWS:
    path = args.views / name
    size = size_text(path.stat().st_size) if path.exists() else "missing"
    if not path.exists():
        faults.append(f"{name} is missing")
    check = args.views / "check" / f"{stamp}.ok"
    result = check.read_text().strip() if check.exists() else "no read-back"
    if not result.startswith("PASS"):
        faults.append(f"{name}: {result}")
    verdict, _, figures = result.partition(": ")
    lines.append(f"{view:<26} {name:<26} {size:>10}  {verdict.split()[0] if verdict else '--'}")
    if figures:
        lines.append(f"{'':<65}{figures}")

lines.append("")
lines.append("[1] The LEF is read back with each Liberty model (model_slow, _typ, _fast); the line is model_typ's.")

times = args.views / "logs" / "times.txt"
if times.exists():
    lines.append("")
    lines.append("Step times")
    total = 0.0
    seen = {}
    for line in times.read_text().splitlines():
        parts = line.split()
        if len(parts) >= 2:
            seen[parts[0]] = float(parts[1])
    for step, seconds in seen.items():
        lines.append(f"  {step:<24} {seconds:7.1f} s")
        total += seconds
    lines.append(f"  {'sum of the latest':<24} {total:7.1f} s")

text = "\n".join(lines) + "\n"
if args.output:
    args.output.write_text(text)
print(text, end="")
if faults:
    print("views: " + "; ".join(faults), file=sys.stderr)
    sys.exit(1)
