#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_strict.py    The kit's antenna deck, made stricter, on a GDS
# ------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Run a stricter copy of the kit's antenna deck on a GDS.")
parser.add_argument("gds", type=Path)
parser.add_argument("top")
parser.add_argument("work", type=Path)
parser.add_argument("threads", nargs="?", default=1, type=int)
args = parser.parse_args()

decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
if not args.gds.is_file():
    sys.exit(f"antenna_strict: no GDS at {args.gds}")
args.work.mkdir(parents=True, exist_ok=True)

# The kit's deck counts a gate as protected once any diode lies on its
# net, even where only a higher metal joins the diode. In the copy the
# diode is evaluated per layer with the gate's own metal: a layer whose
# net holds a diode of over 0.16 um2 gets no ratio, and the net-wide
# flag is cleared, so every other layer is judged as unprotected.
edits = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },'),
    ("put('#{ratio_name}', area(#{var}) / area)", "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]
text = (decks / "antenna.drc").read_text()
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"antenna_strict: '{old}' found {count} times in the kit's deck, not once")
    text = text.replace(old, new)

# The copy lives in the work folder, so the deck's own folder is named
lines = text.splitlines(keepends=True)
script_lines = [index for index, line in enumerate(lines) if line.lstrip().startswith("script_dir = ")]
if len(script_lines) != 1:
    sys.exit(f"antenna_strict: {len(script_lines)} script_dir lines in the kit's deck, not one")
indent = lines[script_lines[0]][:len(lines[script_lines[0]]) - len(lines[script_lines[0]].lstrip())]
lines[script_lines[0]] = f"{indent}script_dir = '{decks}'\n"
deck = args.work / "strict.drc"
deck.write_text("".join(lines))

# The deck writes its report relative to the layout's folder
report = (args.work / "antenna.lyrdb").resolve()
report.unlink(missing_ok=True)
result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}",
                         "-rd", f"topcell={args.top}", "-rd", f"report={report}",
                         "-rd", f"log={(args.work / 'antenna_deck.log').resolve()}",
                         "-rd", f"threads={args.threads}"])
if result.returncode != 0 or not report.is_file():
    sys.exit(f"antenna_strict: the deck ended with status {result.returncode} and report {report.is_file()}")
