#!/usr/bin/env python3
# ------------------------------------------------------------------
# pinout_report.py    Pinout with bond pads, from the final DEF
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"

parser = argparse.ArgumentParser(description="Write the pinout of the final layout as reStructuredText.")
parser.add_argument("--def", dest="def_file", default=ROOT / "build/flow/final.def", type=Path)
parser.add_argument("--lef", action="append", type=Path,
                    help="LEF with the pad and bond pad sizes; default: the kit's I/O and bond pad LEFs")
parser.add_argument("--output", default=ROOT / "build/doc/pinout.rst", type=Path)
parser.add_argument("--section", default="2", help="number of the section in the datasheet")
parser.add_argument("--die", default="kws_chip", help="name of the die")
parser.add_argument("--pad-prefix", default="sg13g2_IOPad", help="masters of the I/O pad cells")
parser.add_argument("--bond-prefix", default="bondpad", help="masters of the bond pads")
args = parser.parse_args()
lefs = args.lef or [PLATFORM_LEF / "sg13g2_io.lef", PLATFORM_LEF / "bondpad_70x70.lef"]

GENERATOR = "flow/pinout_report.py"
errors = []


def shown(path):
    """The path as the project names it: from the checkout's root when it lies inside."""
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


# ==================================================================
# LEF sizes
# ==================================================================

sizes = {}
for lef in lefs:
    macro = None
    for line in lef.read_text().splitlines():
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
            continue
        found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

# ==================================================================
# DEF
# ==================================================================

text = args.def_file.read_text()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
die = [float(v) / units for v in re.search(
    r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]


def section(name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\b" % (name, name), text, re.M | re.S)
    return found.group(1) if found else ""


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


# Components: only pad cells and bond pads are kept
pads, bonds = {}, {}
for statement in statements(section("COMPONENTS")):
    found = re.match(r"-\s+(\S+)\s+(\S+)", statement)
    name, master = found.groups()
    if not (master.startswith(args.pad_prefix) or master.startswith(args.bond_prefix)):
        continue
    place = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    if master not in sizes:
        errors.append(f"{master} of {name} is in no LEF given")
        continue
    if not place:
        errors.append(f"{name} ({master}) is not placed")
        continue
    x, y = float(place.group(2)) / units, float(place.group(3)) / units
    width, height = sizes[master]
    if place.group(4) in ("W", "E", "FW", "FE"):
        width, height = height, width
    entry = {"name": name, "master": master, "box": (x, y, x + width, y + height)}
    (pads if master.startswith(args.pad_prefix) else bonds)[name] = entry

# Nets, regular and special: the pins each one connects, up to its first option
pin_net = {}
for body in (section("SPECIALNETS"), section("NETS")):
    for statement in statements(body):
        found = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        net = found.group(1)
        connections = found.group(2).split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if inst in pads or inst in bonds or inst == "PIN":
                pin_net[(inst, pin)] = net

# Ports and their shapes
ports = []
for statement in statements(section("PINS")):
    name = re.match(r"-\s+(\S+)", statement).group(1)
    net = re.search(r"\+\s*NET\s+(\S+)", statement).group(1)
    use = re.search(r"\+\s*USE\s+(\S+)", statement)
    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
    places = [(float(x) / units, float(y) / units)
              for x, y in re.findall(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
    ports.append({"name": name, "net": net, "use": use.group(1) if use else "SIGNAL",
                  "direction": direction.group(1) if direction else "INPUT", "places": places})

# ==================================================================
# Pads, bond pads and sides
# ==================================================================


def side_of(box):
    distance = {"south": box[1] - die[1], "north": die[3] - box[3],
                "west": box[0] - die[0], "east": die[2] - box[2]}
    return min(distance, key=distance.get)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def touches(a, b, tolerance=0.001):
    return (a[0] <= b[2] + tolerance and b[0] <= a[2] + tolerance
            and a[1] <= b[3] + tolerance and b[1] <= a[3] + tolerance)


def outward(pad, bond):
    """The bond pad's centre lies beyond the pad cell's centre, towards the die edge."""
    (px, py), (bx, by) = centre(pad["box"]), centre(bond["box"])
    return {"south": by < py, "north": by > py, "west": bx < px, "east": bx > px}[pad["side"]]


for pad in pads.values():
    pad["side"] = side_of(pad["box"])
    pad["bonds"] = [bond for bond in bonds.values() if touches(pad["box"], bond["box"]) and outward(pad, bond)]

owner = {}
for pad in sorted(pads.values(), key=lambda entry: entry["name"]):
    if not pad["bonds"]:
        errors.append(f"pad {pad['name']} ({pad['master']}, {pad['side']}) has no bond pad")
        continue
    if len(pad["bonds"]) > 1:
        errors.append(f"pad {pad['name']} has {len(pad['bonds'])} bond pads: "
                      + ", ".join(bond["name"] for bond in pad["bonds"]))
        continue
    bond = pad["bonds"][0]
    if bond["name"] in owner:
        errors.append(f"bond pad {bond['name']} stands on both {owner[bond['name']]} and {pad['name']}")
    owner[bond["name"]] = pad["name"]
    named = re.match(r"IO_BOND_(\S+)$", bond["name"])
    if named and named.group(1) != pad["name"]:
        errors.append(f"bond pad {bond['name']} stands on pad {pad['name']}")
    pad["bond"] = bond
    pad["net"] = pin_net.get((bond["name"], "pad"))
    if pad["net"] is None:
        errors.append(f"bond pad {bond['name']} of {pad['name']} is on no net")
    own_net = pin_net.get((pad["name"], "pad"))
    if own_net is not None and pad["net"] is not None and own_net != pad["net"]:
        errors.append(f"pad {pad['name']} drives {own_net}, and its bond pad {bond['name']} is on {pad['net']}")

for bond in sorted(bonds.values(), key=lambda entry: entry["name"]):
    if bond["name"] not in owner:
        errors.append(f"bond pad {bond['name']} stands on no pad cell")

# Every port must reach a pad: a signal port through its net to a pad
# cell's pad pin, each shape of a supply port on a bond pad of its net.
port_of_pad = {}
for port in ports:
    if port["use"] in ("POWER", "GROUND"):
        on_net = [pad for pad in pads.values() if pad.get("net") == port["net"] and "bond" in pad]
        if not on_net:
            errors.append(f"supply port {port['name']} has no pad")
        if not port["places"]:
            errors.append(f"supply port {port['name']} has no shape")
        for place in port["places"]:
            hit = [pad for pad in on_net
                   if abs(centre(pad["bond"]["box"])[0] - place[0]) < 0.001
                   and abs(centre(pad["bond"]["box"])[1] - place[1]) < 0.001]
            if not hit:
                errors.append(f"supply port {port['name']} at ({place[0]:.1f}, {place[1]:.1f}) um has no pad")
            for pad in hit:
                port_of_pad[pad["name"]] = port
        continue
    driven = [pad for pad in pads.values() if pin_net.get((pad["name"], "pad")) == port["net"]]
    if not driven:
        errors.append(f"port {port['name']} (net {port['net']}) has no pad")
        continue
    if len(driven) > 1:
        errors.append(f"port {port['name']} has {len(driven)} pads: " + ", ".join(pad["name"] for pad in driven))
    pad = driven[0]
    port_of_pad[pad["name"]] = port
    if "bond" in pad and pad.get("net") != port["net"]:
        errors.append(f"port {port['name']}: the bond pad of {pad['name']} is on {pad.get('net')}")

for pad in sorted(pads.values(), key=lambda entry: entry["name"]):
    if "bond" in pad and pad["name"] not in port_of_pad:
        errors.append(f"pad {pad['name']} ({pad['master']}) serves no port")

if not pads:
    errors.append(f"no pad cell ({args.pad_prefix}*) in {args.def_file}")

if errors:
    for error in errors:
        print(f"pinout_report: error: {error}", file=sys.stderr)
    print(f"pinout_report: {len(errors)} error{'s' if len(errors) > 1 else ''} in {args.def_file}; "
          f"{args.output} not written", file=sys.stderr)
    sys.exit(1)

# ==================================================================
# Ring order: pad 1 at the north end of the west side, then
# counter-clockwise: west side downwards, south side eastwards, east
# side upwards, north side westwards.
# ==================================================================

SIDES = ["west", "south", "east", "north"]
order_key = {"west": lambda p: -centre(p["bond"]["box"])[1], "south": lambda p: centre(p["bond"]["box"])[0],
             "east": lambda p: centre(p["bond"]["box"])[1], "north": lambda p: -centre(p["bond"]["box"])[0]}
ring = []
for side in SIDES:
    ring += sorted((pad for pad in pads.values() if pad["side"] == side), key=order_key[side])


def literal(name):
    return f"``{name}``"


def direction(pad, port):
    if port["use"] == "POWER":
        return "power"
    if port["use"] == "GROUND":
        return "ground"
    kind = pad["master"][len(args.pad_prefix):]
    if kind.startswith("TriOut"):
        return "out, 3-state"
    if kind.startswith("InOut"):
        return "in/out"
    return {"INPUT": "in", "OUTPUT": "out", "INOUT": "in/out"}.get(port["direction"], port["direction"].lower())


def table(caption, header, rows, align_right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if index in align_right else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [f".. table:: {caption}", ""] + ["   " + row for row in body] + [""]


def edge_distance(box, side):
    return {"south": box[1] - die[1], "north": die[3] - box[3],
            "west": box[0] - die[0], "east": die[2] - box[2]}[side]


def um(value):
    return f"{value:.1f}"


number = args.section
signal_pads = [pad for pad in ring if port_of_pad[pad["name"]]["use"] not in ("POWER", "GROUND")]
supply_nets = sorted({port_of_pad[pad["name"]]["net"] for pad in ring} - {port_of_pad[p["name"]]["net"] for p in signal_pads})
bond_size = sorted({(round(b["box"][2] - b["box"][0], 3), round(b["box"][3] - b["box"][1], 3)) for b in bonds.values()})
bond_text = " and ".join(f"{w:g} x {h:g} um" for w, h in bond_size)
source = shown(args.def_file)

title = f"{number} Pinout"
out = [".. ------------------------------------------------------------------",
       f".. {args.output.name}    Pads and bond pads of {args.die}, generated",
       ".. ------------------------------------------------------------------",
       "",
       "..",
       f"   Generated by {GENERATOR} from {source}. Do not edit; rebuild it",
       "   with the make target doc-pinout after the layout changes.",
       "",
       title, "=" * len(title), "",
       f"This section is generated by ``{GENERATOR}`` from the routed layout ``{source}`` "
       f"(design ``{design}``). The generator checks that every pad cell has one bond pad, that "
       "every bond pad stands on a pad cell and that every port reaches a pad. "
       f"The die measures {um(die[2] - die[0])} x {um(die[3] - die[1])} um. It has {len(ring)} pads, "
       f"{len(signal_pads)} for signals and {len(ring) - len(signal_pads)} for the supplies. "
       f"Each pad has a bond pad of {bond_text} between its I/O cell and the die edge. "
       "Coordinates are the centres of the bond pads, in um from the lower-left corner of the die. "
       "Pad 1 is the northmost pad of the west side. The numbers run counter-clockwise: "
       "down the west side, east along the south side, up the east side and west along the north side.",
       ""]

sub = f"{number}.1 Pads in ring order"
out += [sub, "-" * len(sub), "", "Every pad of the ring is listed below in ring order.", ""]
rows = []
for index, pad in enumerate(ring, start=1):
    port = port_of_pad[pad["name"]]
    x, y = centre(pad["bond"]["box"])
    rows.append([index, literal(port["name"]), direction(pad, port), literal(pad["master"]),
                 literal(pad["name"]), pad["side"].capitalize(), um(x), um(y)])
out += table("Pads and bond pads", ["Pad", "Pin", "Direction", "Pad cell", "Instance", "Side", "X (um)", "Y (um)"],
             rows, align_right=(0, 6, 7))

sub = f"{number}.2 Pads by side"
out += [sub, "-" * len(sub), "",
        "The pads of each side are counted below, with the smallest distance between the centres "
        "of two neighbouring bond pads on that side and the distance from the die edge to the "
        "outer edge of its bond pads.", ""]
rows = []
for side in SIDES:
    on_side = [pad for pad in ring if pad["side"] == side]
    along = [centre(pad["bond"]["box"])[0 if side in ("north", "south") else 1] for pad in on_side]
    along.sort()
    pitch = min((b - a for a, b in zip(along, along[1:])), default=None)
    counts = [sum(1 for pad in on_side if port_of_pad[pad["name"]]["net"] == net) for net in supply_nets]
    edge = [edge_distance(pad["bond"]["box"], side) for pad in on_side]
    edge_text = "--" if not edge else um(min(edge)) if max(edge) - min(edge) < 0.05 else \
        f"{um(min(edge))} to {um(max(edge))}"
    rows.append([side.capitalize(), len(on_side), sum(1 for pad in on_side if pad in signal_pads)] + counts
                + [um(pitch) if pitch is not None else "--", edge_text])
out += table("Pads by side", ["Side", "Pads", "Signal"] + supply_nets + ["Least pitch (um)", "Edge (um)"], rows,
             align_right=tuple(range(1, 5 + len(supply_nets))))

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n".join(out))
print(f"pinout_report: {len(ring)} pads, {len(signal_pads)} signal, {len(bonds)} bond pads, "
      f"{len(ports)} ports -> {args.output}")
