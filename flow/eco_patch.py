#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_patch.py    Logic patch of a functional ECO
# ------------------------------------------------------------------
"""Usage: eco_patch.py --db NETLIST --def DEF --new NETLIST --points FILE
                     --lib LIB... --output PATCH_TCL --report REPORT

Works out which cells the routed database needs for the patched RTL.
For each changed point, the fan-in cone of the new synthesis is walked
back from the point. A net of that cone whose function equals a net that
the database already has (or its complement) is taken from the database,
and the walk stops there. The rest of the cone is copied. Registers,
pads and macros end every cone, and are matched by instance name.

Functions are compared by bit-parallel simulation of both netlists from
the same random register, pad and macro outputs, scan_en held at 0. A
false match is possible in principle; the final netlist is therefore
proved equal to the patched RTL afterwards, and a wrong patch fails that
proof. Where several database nets match, the one whose driver is
nearest to the changed point is taken.
"""

import argparse
import os
import random
import re
import subprocess
import sys

VECTOR_BITS = 4096
WORD = (1 << VECTOR_BITS) - 1
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
HELD_PORTS = {"scan_en": 0}
PREFIX = "eco1_"
MATCH_TRIES = 4

# Cells with a layout and no logic: bond pads, pad fillers and corners,
# and standard-cell fill
PHYSICAL = r"bondpad_70x70|sg13g2_Filler\w*|sg13g2_Corner|sg13g2_fill_\d+|sg13g2_decap_\d+"


# ==================================================================
# Liberty
# ==================================================================

def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                depth += (char == "{") - (char == "}")
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            state = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells.setdefault(name, {"pins": pins, "state": state})
    return cells


def compile_function(text):
    """Liberty function to a Python expression over pin values. Negation
    (! or a trailing ') binds tightest, then AND (*, & or juxtaposition),
    XOR (^), and OR (+, |)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^'01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def advance():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = advance()
        if token == "!":
            value = f"(WORD ^ {primary()})"
        elif token == "(":
            value = expression()
            if advance() != ")":
                raise SystemExit(f"eco_patch: unbalanced '{text}'")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "WORD"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            advance()
            value = f"(WORD ^ {value})"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                advance()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            advance()
            value = f"({value} ^ {conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            advance()
            value = f"({value} | {exclusive()})"
        return value

    source = expression()
    if position[0] != len(tokens):
        raise SystemExit(f"eco_patch: cannot read '{text}'")
    return compile(source, text, "eval")


# ==================================================================
# Netlists
# ==================================================================

def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = {name: net.strip().lstrip("\\") for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


def read_locations(path):
    """Placed origin of each component in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.S):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


class Netlist:
    def __init__(self, cells, library):
        self.cells = cells
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in list(cells.items()):
            info = library.get(master)
            if info is None and re.fullmatch(PHYSICAL, master):
                del cells[name]
                continue
            if info is None:
                raise SystemExit(f"eco_patch: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if not net:
                    continue
                direction = info["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def combinational(self, name):
        master = self.cells[name][0]
        info = self.library[master]
        if info["state"]:
            return False
        outputs = [p for p, (d, f) in info["pins"].items() if d == "output"]
        return bool(outputs) and all(info["pins"][p][1] is not None for p in outputs)


def leaf_value(key, cache, seed):
    """Random vector of a register, pad or macro output, the same in
    both netlists for the same instance and pin."""
    if key not in cache:
        generator = random.Random(f"{seed}:{key}")
        # Words of a quarter and three quarters ones as well as a half,
        # so that wide ANDs and ORs see both values.
        value = 0
        for part in range(VECTOR_BITS // 64):
            bits = generator.getrandbits(64)
            bias = part % 3
            if bias == 1:
                bits &= generator.getrandbits(64)
            elif bias == 2:
                bits |= generator.getrandbits(64)
            value |= bits << (64 * part)
        cache[key] = value
    return cache[key]


def simulate(netlist, functions, cache, seed, ports):
    """Value of every net, from the leaves through combinational cells."""
    values = {}

    def net_value(net, stack):
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        if driver is None:
            held = ports.get(net)
            value = held if held is not None else leaf_value(f"net:{net}", cache, seed)
            values[net] = value
            return value
        name, pin = driver
        if not netlist.combinational(name):
            master = netlist.cells[name][0]
            pad_input = master.startswith("sg13g2_IOPad") and pin == "p2c"
            key = f"pad:{name}" if pad_input else f"leaf:{name}/{pin}"
            value = leaf_value(key, cache, seed)
            if pad_input and netlist.cells[name][1].get("pad") in HELD_PORTS:
                value = WORD if HELD_PORTS[netlist.cells[name][1]["pad"]] else 0
            values[net] = value
            return value
        stack.append(net)
        master, pins = netlist.cells[name]
        inputs = {}
        for input_pin, (direction, _) in netlist.library[master]["pins"].items():
            if direction == "input" and input_pin in pins:
                inputs[input_pin] = net_value(pins[input_pin], stack)
        function = functions[(master, pin)]
        value = eval(function, {"WORD": WORD}, {"v": inputs}) & WORD
        values[net] = value
        stack.pop()
        return value

    sys.setrecursionlimit(200000)
    for net in list(netlist.driver) + list(netlist.loads):
        net_value(net, [])
    return values


# ==================================================================
# Proof of a match
# ==================================================================

class Prover:
    """Proves a new net equal to a database net, or to its complement,
    with a SAT solver on the miter of their cones (z3 on DIMACS)."""

    def __init__(self, library, functions, work):
        self.library = library
        self.functions = functions
        self.work = work
        self.proofs = 0
        self.refuted = 0

    def leaf_key(self, netlist, net):
        driver = netlist.driver.get(net)
        if driver is None:
            return f"net:{net}"
        name, pin = driver
        master, pins = netlist.cells[name]
        if master.startswith("sg13g2_IOPad") and pin == "p2c":
            port = pins.get("pad")
            if port in HELD_PORTS:
                return f"const:{HELD_PORTS[port]}"
            return f"pad:{name}"
        return f"leaf:{name}/{pin}"

    def encode(self, netlist, net, tag, variables, clauses):
        """Clauses of the cone of a net; returns its variable."""
        key = (tag, net)
        if key in variables:
            return variables[key]
        driver = netlist.driver.get(net)
        if driver is None or not netlist.combinational(driver[0]):
            leaf = self.leaf_key(netlist, net)
            if leaf.startswith("const:"):
                variable = variables.setdefault(("const", leaf), len(variables) + 1)
                clauses.append([variable] if leaf.endswith("1") else [-variable])
            else:
                variable = variables.setdefault(("leaf", leaf), len(variables) + 1)
            variables[key] = variable
            return variable
        name, pin = driver
        master, pins = netlist.cells[name]
        inputs = [p for p, (d, _) in self.library[master]["pins"].items() if d == "input" and p in pins]
        input_vars = [self.encode(netlist, pins[p], tag, variables, clauses) for p in inputs]
        output = len(variables) + 1
        variables[key] = output
        size = 1 << len(inputs)
        mask = (1 << size) - 1
        patterns = {}
        for index, input_pin in enumerate(inputs):
            patterns[input_pin] = sum(1 << row for row in range(size) if (row >> index) & 1)
        table = eval(self.functions[(master, pin)], {"WORD": mask}, {"v": patterns}) & mask
        for row in range(size):
            clause = []
            for index, variable in enumerate(input_vars):
                clause.append(-variable if (row >> index) & 1 else variable)
            clause.append(output if (table >> row) & 1 else -output)
            clauses.append(clause)
        return output

    def equal(self, new, new_net, database, db_net, complement=False):
        variables = {}
        clauses = []
        left = self.encode(new, new_net, "new", variables, clauses)
        right = self.encode(database, db_net, "db", variables, clauses)
        if complement:
            clauses += [[left, -right], [-left, right]]
        else:
            clauses += [[left, right], [-left, -right]]
        path = os.path.join(self.work, "miter.cnf")
        with open(path, "w") as out:
            out.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                out.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True, timeout=600)
        status = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("s ")]
        verdict = {"SATISFIABLE": "sat", "UNSATISFIABLE": "unsat"}.get(status[0] if status else "")
        if verdict is None:
            raise SystemExit(f"eco_patch: the solver gave no answer for {new_net} against {db_net}: {result.stdout[:200]}")
        if verdict == "unsat":
            self.proofs += 1
            return True
        self.refuted += 1
        return False


# ==================================================================
# Patch
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="kws-eco1")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    functions = {}
    for master, info in library.items():
        for pin, (direction, function) in info["pins"].items():
            if direction == "output" and function and not info["state"]:
                functions[(master, pin)] = compile_function(function)

    database = Netlist(read_netlist(args.db), library)
    new = Netlist(read_netlist(args.new), library)
    places = read_locations(args.def_file)

    # Ports are nets without a driver; only scan_en is held.
    cache = {}
    db_values = simulate(database, functions, cache, args.seed, {})
    new_values = simulate(new, functions, cache, args.seed, {})

    # Database nets by value, driven by a cell that stays
    by_value = {}
    for net, driver in database.driver.items():
        value = db_values.get(net)
        if value in (0, WORD) or value is None:
            continue
        by_value.setdefault(value, []).append(net)

    points = []
    new_registers = []
    for line in open(args.points):
        if line.startswith("point "):
            name, pin = line.split()[1].rsplit(":", 1)
            points.append((name, {"data": "D", "input": "GATE"}[pin]))
        elif line.startswith("new "):
            new_registers.append(line.split()[1].lstrip("\\"))
    for name in new_registers:
        if name in database.cells:
            raise SystemExit(f"eco_patch: new register {name} is already in the database")

    # Where each cone is wanted: its point's cell, or for a new register
    # the middle of the registers of its module
    def anchor(name):
        if name in places:
            return places[name]
        module = name.rsplit(".", 1)[0]
        near = [places[n] for n, (m, p) in database.cells.items()
                if n.startswith(module + ".") and "CLK" in p and n in places]
        if not near:
            raise SystemExit(f"eco_patch: no placed register of {module}")
        return (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))

    def ranked(nets, where):
        def distance(net):
            driver = database.driver[net][0]
            x, y = places.get(driver, (1e9, 1e9))
            return abs(x - where[0]) + abs(y - where[1])
        return sorted(nets, key=lambda n: (distance(n), n))

    def nearest(nets, where):
        return ranked(nets, where)[0]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    prover = Prover(library, functions, os.path.dirname(os.path.abspath(args.output)))
    added_cells = {}        # new name -> (master, {pin: net})
    taken = {}              # new-netlist net -> database or new net name
    inverters = {}          # database net -> inverted copy
    reused = set()
    copied_nets = set()

    # Nets on the way from a register to an output pad, through the
    # buffers and inverters that repair put there, stay with the pad: a
    # new load on them would slow the port path (the wake outputs have
    # the tightest budget, and their inner loads their own buffer).
    pad_paths = set()
    for name, (master, pins) in database.cells.items():
        if not master.startswith("sg13g2_IOPad") or not pins.get("c2p"):
            continue
        net = pins["c2p"]
        while net and net not in pad_paths:
            pad_paths.add(net)
            driver = database.driver.get(net)
            if driver is None or not database.combinational(driver[0]):
                break
            cell_master, cell_pins = database.cells[driver[0]]
            inputs = [p for p, (d, _) in library[cell_master]["pins"].items() if d == "input" and p in cell_pins]
            if len(inputs) != 1:
                break
            net = cell_pins[inputs[0]]

    def drives_pad(net):
        return net in pad_paths

    def db_leaf(new_net, where):
        """The database net of a register, pad or macro output."""
        name, pin = new.driver[new_net]
        if name in new_registers:
            return PREFIX + "q_" + re.sub(r"\W", "_", name)
        if name not in database.cells:
            raise SystemExit(f"eco_patch: {name} ends a cone but is not in the database")
        net = database.cells[name][1].get(pin)
        if net:
            # A buffered copy of the output may lie nearer; a net into a
            # pad is left to the pad (the wake outputs' inner loads have
            # their own buffer).
            copies = [n for n in by_value.get(db_values[net], [net]) if not drives_pad(n)]
            for copy in ranked(copies, where)[:MATCH_TRIES]:
                if prover.equal(new, new_net, database, copy):
                    return copy
            raise SystemExit(f"eco_patch: {name}/{pin} has no proved copy off its pad path")
        # A scan flop without Q_N: invert its Q
        if pin == "Q_N" and database.cells[name][1].get("Q"):
            return invert(database.cells[name][1]["Q"])
        raise SystemExit(f"eco_patch: {name} has no net on {pin} in the database")

    def invert(db_net):
        if db_net not in inverters:
            cell = f"{PREFIX}inv_{len(inverters)}"
            out = f"{PREFIX}n_inv_{len(inverters)}"
            added_cells[cell] = ("sg13g2_inv_1", {"A": db_net, "Y": out})
            inverters[db_net] = out
        return inverters[db_net]

    def take(new_net, where):
        if new_net in taken:
            return taken[new_net]
        driver = new.driver.get(new_net)
        if driver is None:
            # A port: the same net name in both
            taken[new_net] = new_net
            return new_net
        name, pin = driver
        if not new.combinational(name):
            taken[new_net] = db_leaf(new_net, where)
            return taken[new_net]
        # A match by simulation stands only once the solver proves it
        # Nets of one simulated value may still differ, so up to a few
        # of them are tried, nearest first.
        value = new_values[new_net]
        for complement in (False, True):
            matches = [n for n in by_value.get(value ^ WORD if complement else value, []) if not drives_pad(n)]
            for candidate in ranked(matches, where)[:MATCH_TRIES]:
                if prover.equal(new, new_net, database, candidate, complement=complement):
                    taken[new_net] = invert(candidate) if complement else candidate
                    reused.add(candidate)
                    return taken[new_net]
        # Copy the cell and walk on
        master, pins = new.cells[name]
        out_net = PREFIX + "n" + re.sub(r"\W", "_", new_net)
        taken[new_net] = out_net
        copied_nets.add(out_net)
        connections = {}
        for cell_pin, net in pins.items():
            direction = library[master]["pins"].get(cell_pin, ("input", None))[0]
            if direction == "output":
                connections[cell_pin] = PREFIX + "n" + re.sub(r"\W", "_", net)
            else:
                connections[cell_pin] = take(net, where)
        added_cells[PREFIX + re.sub(r"\W", "_", name)] = (master, connections)
        return out_net

    reconnect = []
    for name, pin in points:
        where = anchor(name)
        new_net = new.cells[name][1][pin]
        source = take(new_net, where)
        if name in new_registers:
            continue
        if name not in database.cells:
            raise SystemExit(f"eco_patch: point {name} is not in the database")
        reconnect.append((name, pin, source))

    # New registers: scan flops, clock and scan pins joined by the stage
    registers = []
    for name in new_registers:
        master, pins = new.cells[name]
        scan_master = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}.get(master)
        if scan_master is None:
            raise SystemExit(f"eco_patch: no scan flop for {master} ({name})")
        where = anchor(name)
        data = take(pins["D"], where)
        reset = take(pins["RESET_B"], where)
        clock_driver = new.driver[pins["CLK"]][0]
        registers.append((name, scan_master, data, reset, clock_driver, PREFIX + "q_" + re.sub(r"\W", "_", name)))

    with open(args.output, "w") as out:
        out.write("# ECO 1 logic patch, written by flow/eco_patch.py (generated)\n")
        out.write("set eco_cells {\n")
        for name, (master, pins) in sorted(added_cells.items()):
            pin_list = " ".join(f"{p} {{{n}}}" for p, n in sorted(pins.items()))
            out.write(f"    {{{name} {master} {{{pin_list}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin, net in reconnect:
            out.write(f"    {{{{{name}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, master, data, reset, clock, q in registers:
            out.write(f"    {{{{{name}}} {master} {{{data}}} {{{reset}}} {{{clock}}} {{{q}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        counts = {}
        for master, _ in added_cells.values():
            counts[master] = counts.get(master, 0) + 1
        out.write(f"{'changed points':26s} {len(points)}\n")
        out.write(f"{'new registers':26s} {len(registers)}\n")
        out.write(f"{'copied cells':26s} {len(added_cells)}\n")
        out.write(f"{'database nets reused':26s} {len(reused)}\n")
        out.write(f"{'matches proved':26s} {prover.proofs}\n")
        out.write(f"{'matches refuted':26s} {prover.refuted}\n")
        for master in sorted(counts):
            out.write(f"  {master:24s} {counts[master]}\n")
    print(f"eco_patch: {len(points)} points, {len(registers)} new registers, "
          f"{len(added_cells)} cells to add, {len(reused)} database nets reused, "
          f"{prover.proofs} matches proved, {prover.refuted} refuted")


if __name__ == "__main__":
    main()
