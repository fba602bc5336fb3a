#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_chains.py    Scan chains of an ECO's new registers
# ------------------------------------------------------------------
"""Usage: eco_chains.py --chains START_CHAINS --registers NEW_REGISTERS
                      --output CHAINS --report REPORT

Each new register goes into the chain and between the two neighbours
where it lengthens the chain least, between rising-edge CLK flops only.
The chains are then balanced again within one flop. They lie side by
side across the die, so the flops that must change chain cross only
the border between two neighbouring chains: the number that crosses
each border follows from the lengths to its left, and the flop that
crosses is the one whose move lengthens the two chains least.
"""

import argparse
import itertools


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            chains.append({"header": fields, "elements": []})
        else:
            kind, position, name, cell, clock, edge, x, y = fields
            chains[-1]["elements"].append({"kind": kind, "name": name, "cell": cell, "clock": clock,
                                           "edge": edge, "x": float(x), "y": float(y)})
    return chains


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def plain_clk(element):
    return element["kind"] == "flop" and element["clock"] == "clk" and element["edge"] == "rise"


def best_insertion(elements, flop):
    """Position and added length of the cheapest place for a flop."""
    best = None
    for index in range(1, len(elements)):
        before, after = elements[index - 1], elements[index]
        if not (plain_clk(before) and plain_clk(after)):
            continue
        cost = distance(before, flop) + distance(flop, after) - distance(before, after)
        if best is None or cost < best[1]:
            best = (index, cost)
    return best


def removal_saving(elements, index):
    if index == 0 or index == len(elements) - 1:
        return None
    before, after = elements[index - 1], elements[index + 1]
    if not (plain_clk(before) and plain_clk(after) and plain_clk(elements[index])):
        return None
    flop = elements[index]
    return distance(before, flop) + distance(flop, after) - distance(before, after)


def flop_count(chain):
    return sum(1 for e in chain["elements"] if e["kind"] == "flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    start_order = {}
    for chain in chains:
        for index, element in enumerate(chain["elements"]):
            start_order[element["name"]] = (int(chain["header"][1]), index)

    new = []
    for line in open(args.registers):
        if line.startswith("#") or not line.strip():
            continue
        name, x, y = line.split()[:3]
        new.append({"kind": "flop", "name": name.replace("\\", ""), "cell": "sg13g2_sdfrbpq_1",
                    "clock": "clk", "edge": "rise", "x": float(x), "y": float(y)})

    # ---- Insertion ------------------------------------------------------
    added_length = 0.0
    inserted = {}
    for flop in sorted(new, key=lambda f: (f["x"], f["y"], f["name"])):
        options = []
        for number, chain in enumerate(chains):
            found = best_insertion(chain["elements"], flop)
            if found:
                options.append((found[1], number, found[0]))
        cost, number, index = min(options)
        chains[number]["elements"].insert(index, flop)
        added_length += cost
        inserted[flop["name"]] = number

    # ---- Balance --------------------------------------------------------
    total = sum(flop_count(c) for c in chains)
    base = total // len(chains)
    extra = total - base * len(chains)
    order = sorted(range(len(chains)),
                   key=lambda n: sum(e["x"] for e in chains[n]["elements"]) / len(chains[n]["elements"]))
    lengths = [flop_count(chains[n]) for n in order]

    def flows(longer):
        targets = [base + (1 if position in longer else 0) for position in range(len(order))]
        prefix = 0
        result = []
        for position in range(len(order) - 1):
            prefix += lengths[position] - targets[position]
            result.append(prefix)
        return result

    choices = []
    for longer in itertools.combinations(range(len(order)), extra):
        border_flows = flows(set(longer))
        choices.append((sum(abs(f) for f in border_flows), longer, border_flows))
    _, longer, border_flows = min(choices)

    moves = []
    moved_length = 0.0
    for position, flow in enumerate(border_flows):
        left, right = order[position], order[position + 1]
        source, target = (left, right) if flow > 0 else (right, left)
        for _ in range(abs(flow)):
            best = None
            source_elements = chains[source]["elements"]
            for index in range(len(source_elements)):
                saving = removal_saving(source_elements, index)
                if saving is None:
                    continue
                found = best_insertion(chains[target]["elements"], source_elements[index])
                if found is None:
                    continue
                cost = found[1] - saving
                if best is None or cost < best[0]:
                    best = (cost, index, found[0])
            if best is None:
                raise SystemExit(f"eco_chains: no flop can move from chain {source} to chain {target}")
            cost, index, insert_at = best
            flop = source_elements.pop(index)
            chains[target]["elements"].insert(insert_at, flop)
            moved_length += cost
            moves.append((flop["name"], source, target, cost))

    counts = [flop_count(c) for c in chains]
    if max(counts) - min(counts) > 1:
        raise SystemExit(f"eco_chains: chains of {counts} flops are not balanced")

    # ---- Output ---------------------------------------------------------
    with open(args.output, "w") as out:
        out.write("# chain scan_in scan_out length lockups gate\n")
        out.write("# kind position instance cell clock edge x_um y_um\n")
        for chain in chains:
            header = list(chain["header"])
            header[4] = str(flop_count(chain))
            out.write(" ".join(header) + "\n")
            position = 0
            for element in chain["elements"]:
                index = "-"
                if element["kind"] == "flop":
                    index = str(position)
                    position += 1
                out.write(f"{element['kind']} {index} {element['name']} {element['cell']} {element['clock']} "
                          f"{element['edge']} {element['x']:.3f} {element['y']:.3f}\n")

    changed = 0
    for chain in chains:
        number = int(chain["header"][1])
        previous = None
        for index, element in enumerate(chain["elements"]):
            start = start_order.get(element["name"])
            start_previous = None
            if start and start[1] > 0 and start[0] == number:
                start_previous = start
            if previous is None:
                same = start == (number, 0)
            else:
                same = start_previous is not None and start_order.get(previous) == (number, start[1] - 1)
            if not same:
                changed += 1
            previous = element["name"]

    with open(args.report, "w") as out:
        out.write(f"{'new registers':26s} {len(new)}\n")
        for name in sorted(inserted):
            out.write(f"  {name} into chain {inserted[name]}\n")
        out.write(f"{'flops moved between chains':26s} {len(moves)}\n")
        for name, source, target, cost in moves:
            out.write(f"  {name} from chain {source} to chain {target}, {cost:+.1f} um\n")
        out.write(f"{'scan inputs rewired':26s} {changed}\n")
        out.write(f"{'chain length added':26s} {added_length + moved_length:.1f} um\n")
        out.write(f"{'chain lengths':26s} {' '.join(map(str, counts))}\n")
    print(f"eco_chains: {len(new)} registers inserted, {len(moves)} flops moved, "
          f"{changed} scan inputs rewired, chains of {min(counts)} to {max(counts)} flops")


if __name__ == "__main__":
    main()
