#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_report.py    Cells and wires an ECO changed
# ------------------------------------------------------------------
"""Usage: eco_report.py --start DEF --final DEF --record FILE --output REPORT
                       [--fill-master PREFIX ...] [--max-added N] [--max-removed N]
                       [--max-moved N] [--max-resized N] [--max-rerouted N]

Compares the routed DEF of an ECO's start with that of its end. A net
is rerouted when its wiring differs. Rerouted nets whose pins the ECO
changed (changed_net lines of the record) are expected; the others are
listed with the nearest added cell, which explains most of them (the
router moves wires off the pins and the fill of added cells). A start
cell that moved fails the report unless --max-moved allows it, and so
does any figure above its bound.
"""

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[match.group(1)] = (match.group(2), place.groups() if place else None)
    nets = {}
    clocks = set()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
        body = match.group(2)
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", body)
        wiring = re.sub(r"\s+", " ", body[routed.start():]) if routed else ""
        nets[match.group(1)] = wiring
        if "USE CLOCK" in body:
            clocks.add(match.group(1))
    return units, components, nets, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fill-master", action="append")
    parser.add_argument("--max-added", type=int)
    parser.add_argument("--max-removed", type=int)
    parser.add_argument("--max-moved", type=int, default=0)
    parser.add_argument("--max-resized", type=int)
    parser.add_argument("--max-rerouted", type=int)
    args = parser.parse_args()
    fill_masters = tuple(args.fill_master or ["sg13g2_fill_", "sg13g2_decap_"])

    units, start_cells, start_nets, _ = read_def(args.start)
    _, final_cells, final_nets, clock_nets = read_def(args.final)

    changed = set()
    for line in open(args.record):
        fields = line.split()
        if fields and fields[0] == "changed_net":
            changed.add(fields[1])

    def is_fill(master):
        return master.startswith(fill_masters)

    added = [n for n, (m, _) in final_cells.items() if n not in start_cells and not is_fill(m)]
    removed = [n for n, (m, _) in start_cells.items() if n not in final_cells and not is_fill(m)]
    fill_added = [n for n, (m, _) in final_cells.items() if n not in start_cells and is_fill(m)]
    fill_removed = [n for n, (m, _) in start_cells.items() if n not in final_cells and is_fill(m)]
    moved = []
    resized = []
    for name, (master, place) in start_cells.items():
        if name not in final_cells:
            continue
        final_master, final_place = final_cells[name]
        if place != final_place:
            moved.append(name)
        if master != final_master:
            resized.append(name)

    new_points = []
    for name in added:
        place = final_cells[name][1]
        if place:
            new_points.append((int(place[1]) / units, int(place[2]) / units, name))

    rerouted = []
    untouched = []
    for name, wiring in final_nets.items():
        if name in start_nets and start_nets[name] == wiring:
            continue
        if name not in start_nets:
            continue
        rerouted.append(name)
        if name not in changed:
            untouched.append(name)
    new_nets = [n for n in final_nets if n not in start_nets]
    removed_nets = [n for n in start_nets if n not in final_nets]

    def nearest_new(net):
        points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", final_nets[net])]
        best = None
        for x, y in points:
            for nx, ny, cell in new_points:
                distance = abs(x / units - nx) + abs(y / units - ny)
                if best is None or distance < best[0]:
                    best = (distance, cell)
        return best

    lines = [
        f"{'cells added':30s} {len(added)}",
        f"{'cells removed':30s} {len(removed)}",
        f"{'start cells moved':30s} {len(moved)}",
        f"{'start cells resized':30s} {len(resized)}",
        f"{'fill cells removed':30s} {len(fill_removed)}",
        f"{'fill cells added':30s} {len(fill_added)}",
        f"{'nets added':30s} {len(new_nets)}",
        f"{'nets removed':30s} {len(removed_nets)}",
        f"{'nets rerouted':30s} {len(rerouted) + len(new_nets) + len(removed_nets)}",
        f"{'start nets rerouted':30s} {len(rerouted)}",
        f"{'  with changed pins':30s} {len(rerouted) - len(untouched)}",
        f"{'  with unchanged pins':30s} {len(untouched)}",
    ]
    # Points of the new wiring of the nets whose pins changed, on a grid
    # of 5 um cells
    grid = {}
    for name in rerouted + new_nets:
        if name in untouched:
            continue
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", final_nets[name]):
            grid.setdefault((int(x) // int(5 * units), int(y) // int(5 * units)), name)

    def near_new_wire(net):
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", final_nets[net]):
            cx, cy = int(x) // int(5 * units), int(y) // int(5 * units)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    if (cx + dx, cy + dy) in grid:
                        return grid[(cx + dx, cy + dy)]
        return None

    near = []
    by_wire = []
    other = []
    for net in sorted(untouched):
        found = nearest_new(net)
        if found and found[0] <= 10.0:
            near.append(net)
            continue
        wire = near_new_wire(net)
        if wire:
            by_wire.append((net, wire))
        else:
            other.append((net, found))
    lines.append(f"{'  within 10 um of a new cell':30s} {len(near)}")
    lines.append(f"{'  within 10 um of a new wire':30s} {len(by_wire)}")
    for net, wire in by_wire[:10]:
        lines.append(f"    {net}: beside the new wiring of {wire}")
    lines.append(f"{'  neither':30s} {len(other)}")
    clock_rerouted = sorted(n for n in rerouted if n in clock_nets)
    lines.append(f"{'clock nets rerouted':30s} {len(clock_rerouted)}")
    for net in clock_rerouted:
        lines.append(f"    {net}{'' if net in untouched else ' (pins changed)'}")
    for net, found in other:
        lines.append(f"    {net}: {found[0]:.1f} um from {found[1]}" if found else f"    {net}")

    # Nets rerouted as the sign-off command counts them: start nets whose
    # wires changed, and the nets added and removed
    figures = [
        ("cells added", len(added), args.max_added),
        ("cells removed", len(removed), args.max_removed),
        ("start cells moved", len(moved), args.max_moved),
        ("start cells resized", len(resized), args.max_resized),
        ("nets rerouted", len(rerouted) + len(new_nets) + len(removed_nets), args.max_rerouted),
    ]
    failures = []
    for name, value, bound in figures:
        if bound is not None and value > bound:
            failures.append(f"{value} {name}, bound {bound}")
    if len(moved) > args.max_moved:
        failures.append(f"moved: {', '.join(moved[:5])}")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    lines.append("FAIL  eco report" if failures else "PASS  eco report")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
