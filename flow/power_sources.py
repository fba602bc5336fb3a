#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_sources.py    IR-drop sources of the configuration on the grid
# ------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Fail where a static IR-drop source of the sign-off configuration lies off the "
                "supply grid, or where a core supply pad's connection to the ring does not carry "
                "exactly two of them.")
parser.add_argument("--config", required=True, type=Path, help="sign-off configuration of the die")
parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the power-grid stage")
parser.add_argument("--pads", default=6, type=int, help="core supply pads of each net")
parser.add_argument("--report", type=Path, help="also write the lines to this file")
args = parser.parse_args()

NETS = {"VDD": ("sg13g2_IOPadVdd", "u_pad_vdd_"), "VSS": ("sg13g2_IOPadVss", "u_pad_vss_")}
MASTERS = {master: net for net, (master, prefix) in NETS.items()}
LAYERS = ("TopMetal1", "TopMetal2")

# Pad cell and its core-side pin, in um, as flow/ir_drop.tcl takes them
PAD_WIDTH = 80
PAD_DEPTH = 180
PIN_DEPTH = 3
PIN_INSET = 5

# Side of the pad cell that faces the core, by DEF orientation
CORE_SIDE = {"N": "top", "FN": "top", "S": "bottom", "FS": "bottom",
             "W": "left", "FE": "left", "E": "right", "FW": "right"}

lines = []


def finish(status):
    report = "\n".join(lines) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(report)
    print(report, end="")
    sys.exit(status)


def stop(message):
    lines.append(f"power sources: cannot run: {message}")
    finish(1)


def um(value):
    text = f"{value / units:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


@dataclass
class Shape:
    net: str
    layer: str
    kind: str
    box: tuple
    line: int

    def holds(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 <= x <= x1 and y0 <= y <= y1

    def overlap(self, box):
        x0, y0 = max(self.box[0], box[0]), max(self.box[1], box[1])
        x1, y1 = min(self.box[2], box[2]), min(self.box[3], box[3])
        return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None

    def name(self):
        x0, y0, x1, y1 = self.box
        return f"{self.layer} {self.kind} ({um(x0)} {um(y0)})-({um(x1)} {um(y1)}), DEF line {self.line}"


@dataclass
class Pad:
    name: str
    net: str
    orient: str
    x: int
    y: int
    pin: tuple = None
    strips: list = field(default_factory=list)


# ---- Configured sources --------------------------------------------

if not args.config.exists():
    stop(f"no configuration {args.config}")
try:
    config = tomllib.loads(args.config.read_text())
except tomllib.TOMLDecodeError as error:
    stop(f"cannot read {args.config}: {error}")
power = config.get("power")
if not isinstance(power, dict):
    stop(f"no [power] table in {args.config}")
sources = power.get("sources")
if not isinstance(sources, dict):
    stop(f"no sources in the [power] table of {args.config}")
unknown = sorted(set(sources) - set(NETS))
if unknown:
    stop(f"sources.{unknown[0]} in {args.config}: only VDD and VSS sources are checked")

points = []
for net in NETS:
    entries = sources.get(net)
    if not isinstance(entries, list) or not entries:
        stop(f"no list of points in sources.{net} of the [power] table of {args.config}")
    for index, entry in enumerate(entries):
        if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                or not all(isinstance(value, (int, float)) and not isinstance(value, bool)
                           for value in entry[1:])):
            stop(f"sources.{net}[{index}] of {args.config} is {entry!r}, not [layer, x_um, y_um]")
        points.append((net, *entry))

# ---- DEF sections --------------------------------------------------

if not args.def_file.exists():
    stop(f"no DEF at {args.def_file}")

units = None
words = {"COMPONENTS": [], "SPECIALNETS": []}
ended = set()
section = None
with args.def_file.open() as handle:
    for number, line in enumerate(handle, 1):
        parts = line.split()
        if not parts or parts[0].startswith("#"):
            continue
        if section is None:
            if parts[0] == "UNITS":
                if parts[1:3] != ["DISTANCE", "MICRONS"] or len(parts) < 4 or not parts[3].isdigit():
                    stop(f"cannot parse the units at line {number} of {args.def_file}: {line.strip()}")
                units = int(parts[3])
            elif parts[0] in words:
                section = parts[0]
            continue
        if parts[:2] == ["END", section]:
            ended.add(section)
            section = None
            continue
        for part in parts:
            if part.endswith(";") and part != ";":
                words[section] += [(part[:-1], number), (";", number)]
            else:
                words[section].append((part, number))

if units is None:
    stop(f"no UNITS DISTANCE MICRONS line in {args.def_file}")
for name in words:
    if name not in ended:
        stop(f"no complete {name} section in {args.def_file}")


def statements(tokens):
    statement = []
    for token in tokens:
        if token[0] == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        stop(f"statement from line {statement[0][1]} of {args.def_file} has no closing ;")


def number(token):
    text, line = token
    if not re.fullmatch(r"-?\d+", text):
        stop(f"cannot parse {text!r} as a number at line {line} of {args.def_file}")
    return int(text)


# ---- Supply pads ---------------------------------------------------

pads = {net: [] for net in NETS}
for statement in statements(words["COMPONENTS"]):
    texts = [text for text, line in statement]
    if texts[0] != "-" or len(texts) < 3:
        stop(f"cannot parse the component at line {statement[0][1]} of {args.def_file}")
    net = MASTERS.get(texts[2])
    if net is None:
        continue
    placed = [index for index, text in enumerate(texts)
              if text in ("PLACED", "FIXED", "COVER") and texts[index - 1] == "+"]
    if not placed:
        stop(f"supply pad {texts[1]} is not placed, line {statement[0][1]} of {args.def_file}")
    at = placed[0]
    if len(texts) < at + 6 or texts[at + 1] != "(" or texts[at + 4] != ")" or texts[at + 5] not in CORE_SIDE:
        stop(f"cannot parse the placement of {texts[1]} at line {statement[0][1]} of {args.def_file}")
    pads[net].append(Pad(texts[1], net, texts[at + 5], number(statement[at + 2]), number(statement[at + 3])))

for net in NETS:
    for pad in pads[net]:
        across, deep = PAD_WIDTH * units, PAD_DEPTH * units
        inset, depth = PIN_INSET * units, PIN_DEPTH * units
        side = CORE_SIDE[pad.orient]
        if side in ("top", "bottom"):
            x0, y0, x1, y1 = pad.x, pad.y, pad.x + across, pad.y + deep
        else:
            x0, y0, x1, y1 = pad.x, pad.y, pad.x + deep, pad.y + across
        pad.pin = {"top": (x0 + inset, y1 - depth, x1 - inset, y1),
                   "bottom": (x0 + inset, y0, x1 - inset, y0 + depth),
                   "left": (x0, y0 + inset, x0 + depth, y1 - inset),
                   "right": (x1 - depth, y0 + inset, x1, y1 - inset)}[side]

# ---- Supply shapes -------------------------------------------------

# Segments end at their points unless a point carries an extension, as
# the router writes and reads special wiring.
def segment(layer, width, start, end, line):
    (x0, y0, extension0), (x1, y1, extension1) = start, end
    half = width / 2
    if x0 != x1 and y0 != y1:
        stop(f"diagonal {layer} segment at line {line} of {args.def_file}")
    if (x0, y0) > (x1, y1):
        (x0, y0, extension0), (x1, y1, extension1) = end, start
    if y0 == y1:
        return (x0 - extension0, y0 - half, x1 + extension1, y1 + half)
    return (x0 - half, y0 - extension0, x1 + half, y1 + extension1)


KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP", "+", "(", ")"}


def read_wiring(net, statement):
    shapes = []
    tokens = statement + [("+", statement[-1][1])]
    position = 2

    def text(at):
        return tokens[at][0] if at < len(tokens) else None

    def point(at, previous):
        close = at
        while text(close) not in (")", None):
            close += 1
        values = tokens[at + 1:close]
        if text(close) is None or len(values) not in (2, 3):
            stop(f"cannot parse the point at line {tokens[at][1]} of {args.def_file}")
        if values[0][0] == "*" or values[1][0] == "*":
            if previous is None:
                stop(f"point with * opens a path at line {tokens[at][1]} of {args.def_file}")
        x = previous[0] if values[0][0] == "*" else number(values[0])
        y = previous[1] if values[1][0] == "*" else number(values[1])
        extension = number(values[2]) if len(values) == 3 else 0
        return (x, y, extension), close + 1

    def options(at):
        while text(at) == "+" and text(at + 1) in ("SHAPE", "STYLE", "MASK"):
            at += 3
        return at

    def path(at):
        layer, width = text(at), number(tokens[at + 1])
        kind = "path"
        if text(at + 2) == "+" and text(at + 3) == "SHAPE":
            kind = text(at + 4)
        at = options(at + 2)
        previous = None
        while True:
            word, line = tokens[at]
            if word == "(":
                current, at = point(at, previous)
                if previous is not None:
                    shapes.append(Shape(net, layer, kind, segment(layer, width, previous, current, line), line))
                previous = current
            elif word == "NEW":
                layer, width = text(at + 1), number(tokens[at + 2])
                kind = text(at + 5) if text(at + 3) == "+" and text(at + 4) == "SHAPE" else "path"
                at = options(at + 3)
                previous = None
            elif word == "MASK":
                at += 2
            elif word == "RECT":
                if previous is None or text(at + 1) != "(" or text(at + 6) != ")":
                    stop(f"cannot parse the RECT at line {line} of {args.def_file}")
                dx0, dy0, dx1, dy1 = (number(token) for token in tokens[at + 2:at + 6])
                x, y = previous[0], previous[1]
                box = (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1))
                shapes.append(Shape(net, layer, kind, box, line))
                at += 7
            elif word == "VIRTUAL":
                previous, at = point(at + 1, previous)
            elif word == "DO":
                at += 7
            elif word == "+":
                return at
            elif word in KEYWORDS or not re.fullmatch(r"[A-Za-z_][\w$.\[\]]*", word):
                stop(f"cannot parse {word!r} in the {net} wiring at line {line} of {args.def_file}")
            else:
                at += 1

    while position < len(tokens) - 1:
        word, line = tokens[position]
        if word == "(":
            while text(position) not in (")", None):
                position += 1
            position += 1
            continue
        if word != "+":
            stop(f"cannot parse {word!r} in the {net} wiring at line {line} of {args.def_file}")
        keyword = text(position + 1)
        if keyword in ("ROUTED", "FIXED", "COVER"):
            position = path(position + 2)
        elif keyword == "SHIELD":
            position = path(position + 3)
        elif keyword == "RECT":
            at = position + 2
            layer = text(at)
            at = options(at + 1)
            if text(at) != "(" or text(at + 3) != ")" or text(at + 4) != "(" or text(at + 7) != ")":
                stop(f"cannot parse the RECT at line {line} of {args.def_file}")
            x0, y0 = number(tokens[at + 1]), number(tokens[at + 2])
            x1, y1 = number(tokens[at + 5]), number(tokens[at + 6])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes.append(Shape(net, layer, "RECT", box, line))
            position = at + 8
        elif keyword == "POLYGON":
            if text(position + 2) in LAYERS:
                stop(f"{net} {text(position + 2)} POLYGON at line {line} of {args.def_file} is not handled")
            position += 2
            while text(position) != "+":
                position += 1
        elif keyword in ("VIA", "USE", "SOURCE", "PATTERN", "WEIGHT", "ESTCAP", "ORIGINAL",
                         "VOLTAGE", "FIXEDBUMP", "PROPERTY"):
            position += 2
            while text(position) != "+":
                position += 1
        else:
            stop(f"cannot parse + {keyword} in the {net} wiring at line {line} of {args.def_file}")
    return shapes


shapes = []
for statement in statements(words["SPECIALNETS"]):
    if statement[0][0] != "-" or len(statement) < 2:
        stop(f"cannot parse the special net at line {statement[0][1]} of {args.def_file}")
    if statement[1][0] in NETS:
        shapes += [shape for shape in read_wiring(statement[1][0], statement) if shape.layer in LAYERS]

for net in NETS:
    if not any(shape.net == net for shape in shapes):
        stop(f"no {net} shapes on {' or '.join(LAYERS)} in the SPECIALNETS of {args.def_file}")

# ---- Connections ---------------------------------------------------

# A pad's connection is the strips of its net that reach its core-side
# pin; the ring and the core grid never do.
for net in NETS:
    for pad in pads[net]:
        pad.strips = [shape for shape in shapes if shape.net == net and shape.overlap(pad.pin)]

# ---- Points --------------------------------------------------------

faults = 0
found = {}
for net, layer, x_um, y_um in points:
    x, y = round(x_um * units), round(y_um * units)
    place = f"{net}  {layer} ({x_um}, {y_um})"
    if layer not in LAYERS:
        lines.append(f"FAIL  {place}  not on {' or '.join(LAYERS)}")
        faults += 1
        continue
    under = [shape for shape in shapes if shape.net == net and shape.layer == layer and shape.holds(x, y)]
    owners = [(pad, shape) for pad in pads[net] for shape in pad.strips if shape in under]
    if not under:
        others = sorted({f"{shape.net} {shape.layer}" for shape in shapes if shape.holds(x, y)})
        there = f" ({', '.join(others)} there)" if others else ""
        lines.append(f"FAIL  {place}  on no {net} {layer} shape{there}")
        faults += 1
    elif not owners:
        lines.append(f"FAIL  {place}  on {under[0].name()}, on no supply pad's connection")
        faults += 1
    else:
        pad, shape = owners[0]
        lines.append(f"PASS  {place}  on {shape.name()}, connection of {pad.name}")
        found.setdefault(pad.name, []).append(id(shape))

# ---- Pads ----------------------------------------------------------

def natural(pad):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", pad.name)]


for net, (master, prefix) in NETS.items():
    if len(pads[net]) != args.pads:
        lines.append(f"FAIL  {net}  {len(pads[net])} {master} pads, {args.pads} expected")
        faults += 1
    for pad in sorted(pads[net], key=natural):
        where = f"{pad.name}  {net}  {pad.orient} at ({um(pad.x)}, {um(pad.y)})"
        hits = found.get(pad.name, [])
        if not pad.name.startswith(prefix):
            lines.append(f"FAIL  {where}  a {master} named outside {prefix}*")
            faults += 1
        elif not pad.strips:
            lines.append(f"FAIL  {where}  no {net} strip on {' or '.join(LAYERS)} reaches its pin")
            faults += 1
        elif len(hits) != 2 or len(set(hits)) != 2:
            lines.append(f"FAIL  {where}  {len(hits)} points on {len(set(hits))} of its "
                         f"{len(pad.strips)} strips, two on two strips expected")
            faults += 1
        else:
            lines.append(f"PASS  {where}  2 points, on two of its {len(pad.strips)} strips")

# ---- Verdict -------------------------------------------------------

# Where the pin meets each strip, as flow/ir_drop.tcl places a source,
# so that a failing configuration can be put right from the report.
if faults:
    for net in NETS:
        if not pads[net] or not all(pad.strips for pad in pads[net]):
            continue
        entries = []
        for pad in sorted(pads[net], key=natural):
            for shape in sorted(pad.strips, key=lambda shape: shape.box):
                x0, y0, x1, y1 = shape.overlap(pad.pin)
                entries.append(f'["{shape.layer}", {um((x0 + x1) / 2)}, {um((y0 + y1) / 2)}]')
        lines.append(f"pins of this layout: sources.{net} = [{', '.join(entries)}]")

plural = "" if faults == 1 else "s"
lines.append("power sources: PASS" if not faults else f"power sources: FAIL ({faults} fault{plural})")
finish(1 if faults else 0)
