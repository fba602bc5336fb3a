#!/usr/bin/env python3
# ------------------------------------------------------------------
# split_nets.py    Nets whose extracted wires leave a pin unjoined
# ------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict

# ---- SPEF ------------------------------------------------------------


def read_nets(path):
    """Yields (name, pins, edges) for every D_NET of a SPEF file."""
    names = {}
    section = None
    name = None
    pins = []
    edges = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
                continue
            if key == "*D_NET":
                section = "net"
                name = names.get(words[1], words[1])
                pins = []
                edges = []
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                yield name, pins, edges
                section = None
            elif section == "*CONN" and key in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES":
                if len(words) != 4:
                    raise ValueError("unparsed resistor line in %s: %s" % (name, line.strip()))
                edges.append((words[1], words[2]))
            elif section == "map":
                section = None


def unjoined_pins(pins, edges):
    """Pins that the resistors do not join to the first pin."""
    if len(pins) < 2:
        return []
    links = defaultdict(set)
    for a, b in edges:
        links[a].add(b)
        links[b].add(a)
    seen = {pins[0]}
    todo = [pins[0]]
    while todo:
        node = todo.pop()
        for other in links[node]:
            if other not in seen:
                seen.add(other)
                todo.append(other)
    return [pin for pin in pins if pin not in seen]


# ---- Report ----------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output", required=True, help="split nets, one a line")
    args = parser.parse_args()

    nets = 0
    split = []
    for name, pins, edges in read_nets(args.spef):
        nets += 1
        missing = unjoined_pins(pins, edges)
        if missing:
            split.append((name, len(missing), len(pins)))

    if nets == 0:
        print("split_nets: no D_NET in %s" % args.spef)
        return 1
    with open(args.output, "w") as handle:
        for name, _, _ in split:
            handle.write(name + "\n")
    for name, missing, total in split:
        print("split  %s: %d of %d pins not joined by its extracted wires" % (name, missing, total))
    print("split_nets: %d of %d nets split in %s" % (len(split), nets, args.spef))
    return 0


if __name__ == "__main__":
    sys.exit(main())
