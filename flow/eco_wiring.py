#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_wiring.py    Map of a metal-only change's cells and wires
# ------------------------------------------------------------------
"""Usage: eco_wiring.py --def FINAL.def --record eco_cells.txt --output MAP.png

Draws the die, the macros, the spare groups, the cells that the change
rewired (red) and the wires of the nets whose pins it changed, coloured
by layer (Metal1 grey, Metal2 blue, Metal3 green, Metal4 orange, Metal5
violet), as a PNG for the run record.
"""

import argparse
import re
import struct
import sys
import zlib

LAYER_COLOURS = {"Metal1": (127, 127, 127), "Metal2": (31, 119, 180), "Metal3": (44, 160, 44),
                 "Metal4": (255, 127, 14), "Metal5": (148, 103, 189)}


def read_record(path):
    rewired, nets = set(), set()
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "rewired":
            rewired.add(words[1])
        elif len(words) >= 2 and words[0] == "changed_net":
            nets.add(words[1])
    return rewired, nets


def read_def(path, wanted_nets):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section):
        cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)

    # Wire segments of the wanted nets: each ROUTED or NEW item with two
    # points is a segment on its layer
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    wires = []
    found = set()
    for block in nets_text.split("\n    - ")[1:]:
        name = block.split()[0]
        if name not in wanted_nets:
            continue
        found.add(name)
        for item in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                                r"\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", block):
            layer, x0, y0, x1, y1 = item.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            wires.append((name, layer, x0 / units, y0 / units, x1 / units, y1 / units))
    return die, cells, wires, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rewired, nets = read_record(args.record)
    if not rewired or not nets:
        sys.exit(f"eco_wiring: {args.record} lists no rewired cell or changed net")
    die, cells, wires, found = read_def(args.def_file, nets)
    missing = sorted(name for name in rewired if name not in cells)
    if missing:
        sys.exit(f"eco_wiring: rewired cells not in the DEF: {', '.join(missing[:5])}")
    unrouted = sorted(nets - found)
    if unrouted:
        sys.exit(f"eco_wiring: changed nets not in the DEF: {', '.join(unrouted[:5])}")

    # The die 900 pixels wide
    scale = 900.0 / (die[2] - die[0])
    width = 900
    height = int((die[3] - die[1]) * scale) + 1
    image = Raster(width, height)

    def point(x, y):
        return int((x - die[0]) * scale), int(height - 1 - (y - die[1]) * scale)

    # Macros and spare groups
    for name, (master, x, y) in cells.items():
        if master.startswith("RM_IHPSG13"):
            size = (784.5, 336.5) if "1P" in master else (702.8, 137.0)
            ax, ay = point(x, y + size[1])
            bx, by = point(x + size[0], y)
            image.box(ax, ay, bx, by, (221, 221, 221))
    groups = {}
    for name, (master, x, y) in cells.items():
        match = re.match(r"spare_g(\d\d)_", name)
        if match:
            groups.setdefault(match.group(1), []).append((x, y))
    for points in groups.values():
        ax, ay = point(min(p[0] for p in points), max(p[1] for p in points) + 3.78)
        bx, by = point(min(p[0] for p in points) + 33.1, min(p[1] for p in points))
        image.outline(ax, ay, bx, by, (90, 90, 90))

    # Wires of the changed nets, then the rewired cells on top
    for name, layer, x0, y0, x1, y1 in wires:
        ax, ay = point(x0, y0)
        bx, by = point(x1, y1)
        image.line(ax, ay, bx, by, LAYER_COLOURS.get(layer, (0, 0, 0)))
    for name in sorted(rewired):
        master, x, y = cells[name]
        px, py = point(x, y)
        image.box(px - 3, py - 3, px + 3, py + 3, (208, 31, 31))

    image.write(args.output)
    print(f"eco_wiring: {len(rewired)} rewired cells, {len(found)} nets, {len(wires)} wire segments")


class Raster:
    """RGB picture written as PNG, with boxes and lines of two pixels"""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def set(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = (y * self.width + x) * 3
            self.pixels[index:index + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        for y in range(min(y0, y1), max(y0, y1) + 1):
            for x in range(min(x0, x1), max(x0, x1) + 1):
                self.set(x, y, colour)

    def outline(self, x0, y0, x1, y1, colour):
        for x in range(min(x0, x1), max(x0, x1) + 1):
            self.set(x, y0, colour)
            self.set(x, y1, colour)
        for y in range(min(y0, y1), max(y0, y1) + 1):
            self.set(x0, y, colour)
            self.set(x1, y, colour)

    def line(self, x0, y0, x1, y1, colour):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step // steps
            y = y0 + (y1 - y0) * step // steps
            self.box(x, y, x + 1, y + 1, colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
