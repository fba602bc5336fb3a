#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_map.py    Map of an ECO's cells over the die
# ------------------------------------------------------------------
"""Usage: eco_map.py --start DEF --final DEF --output MAP.svg

Draws the die, the macros, the cells that the ECO added (red) and the
cells that it removed (blue), as an SVG for the run record.
"""

import argparse
import re


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.S):
        cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, start = components(args.start)
    _, final = components(args.final)
    scale = 0.4
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    shapes = [f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    for name, (master, x, y) in start.items():
        if master.startswith("RM_IHPSG13"):
            size = (784.5, 336.5) if "1P" in master else (702.8, 137.0)
            px, py = point(x, y + size[1])
            shapes.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{size[0] * scale:.1f}" '
                          f'height="{size[1] * scale:.1f}" fill="#cccccc" stroke="#888888"/>')
    fill = ("sg13g2_fill_", "sg13g2_decap_")
    for name, (master, x, y) in start.items():
        if name not in final and not master.startswith(fill):
            px, py = point(x, y)
            shapes.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="1.6" fill="#1f4fd0"/>')
    for name, (master, x, y) in final.items():
        if name not in start and not master.startswith(fill):
            px, py = point(x, y)
            shapes.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="1.6" fill="#d01f1f"/>')
    with open(args.output, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")


if __name__ == "__main__":
    main()
