#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_compare.py    Slack with and without metal fill, and its limits
# ------------------------------------------------------------------

import argparse
import fnmatch
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Compare slack with and without fill.")
parser.add_argument("--work", type=Path, default=Path("build/fill_timing"))
parser.add_argument("--modes", default="func bist shift capture")
parser.add_argument("--corners", default="slow fast")
parser.add_argument("--setup-limit", type=float, default=0.0)
parser.add_argument("--hold-limit", type=float, default=0.0)
parser.add_argument("--report", type=Path, default=None)
parser.add_argument("--def", dest="def_file", type=Path, default=None,
                    help="final DEF, whose nets of use CLOCK are summed apart")
parser.add_argument("--moved", type=int, default=8, help="endpoints listed that the fill moved most")
parser.add_argument("--open-endpoints", default="",
                    help="setup endpoints (fnmatch patterns) judged apart as an open item of signoff/pending")
args = parser.parse_args()

STATES = ("nofill", "fill")
SIDES = {"max": "setup", "min": "hold"}


def read_table(path):
    """{side: {endpoint: (slack, startpoint, launch, capture)}}, and the
    worst line of each side"""
    ends = {"max": {}, "min": {}}
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                continue
            side, slack, end, start, launch, capture = fields
            slack = float(slack)
            ends[side].setdefault(end, (slack, start, launch, capture))
            if side not in worst or slack < worst[side][0]:
                worst[side] = (slack, end, start, launch, capture)
    return ends, worst


def spef_capacitance(path):
    """Total capacitance of all nets in a SPEF, in its own unit, and that
    of each net by name"""
    total = 0.0
    names = {}
    by_net = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                total += float(fields[2])
                by_net[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
            elif line[:1] == "*" and line[1:2].isdigit():
                key, _, name = line.strip().partition(" ")
                names[key] = name
    return total, by_net


def clock_nets(path):
    """Names of the DEF's nets of use CLOCK, without escapes"""
    names = set()
    name = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            fields = line.split()
            if fields[:1] == ["-"]:
                name = fields[1].replace("\\", "")
            if "+ USE CLOCK" in line and name is not None:
                names.add(name)
    return names


lines = []
faults = []
open_items = []
open_patterns = args.open_endpoints.split()


def out(text=""):
    lines.append(text)


modes = args.modes.split()
corners = args.corners.split()
tables = {}
for state in STATES:
    for mode in modes:
        for corner in corners:
            path = args.work / state / f"{mode}_{corner}.tsv"
            if not path.exists():
                faults.append(f"no timing for {state} {mode} {corner}: {path}")
                continue
            tables[state, mode, corner] = read_table(path)

capacitance = {}
net_capacitance = {}
for state in STATES:
    spef = args.work / state / "final.spef"
    if spef.exists():
        capacitance[state], net_capacitance[state] = spef_capacitance(spef)
    else:
        faults.append(f"no parasitics: {spef}")
if len(capacitance) == 2:
    rise = capacitance["fill"] / capacitance["nofill"] - 1.0
    out(f"total net capacitance, nominal: {capacitance['nofill']:.1f} pF without fill, "
        f"{capacitance['fill']:.1f} pF with grounded fill ({100 * rise:+.1f} %)")
    if rise <= 0.0:
        faults.append("the fill did not raise the extracted capacitance")

# ---- Clock nets ------------------------------------------------------

if args.def_file is not None and len(capacitance) == 2:
    clocks = clock_nets(args.def_file)
    missing = {net for net in clocks if any(net not in net_capacitance[state] for state in STATES)}
    if not clocks:
        faults.append(f"no nets of use CLOCK in {args.def_file}")
    elif missing:
        faults.append(f"{len(missing)} clock nets missing from the parasitics, e.g. {sorted(missing)[:3]}")
    else:
        before = {net: net_capacitance["nofill"][net] for net in clocks}
        after = {net: net_capacitance["fill"][net] for net in clocks}
        total_before, total_after = sum(before.values()), sum(after.values())
        out(f"clock net capacitance, nominal: {1000 * total_before:.1f} fF without fill, "
            f"{1000 * total_after:.1f} fF with grounded fill "
            f"({100 * (total_after / total_before - 1.0):+.2f} %, {len(clocks)} nets)")
        gains = sorted(clocks, key=lambda net: after[net] - before[net], reverse=True)[:5]
        for net in gains:
            out(f"  {1000 * (after[net] - before[net]):+7.2f} fF  {1000 * before[net]:8.2f} -> "
                f"{1000 * after[net]:8.2f} fF  {net}")

# ---- Worst slack table -----------------------------------------------

out()
out(f"{'mode':8s} {'corner':6s} {'side':5s} {'no fill':>8s} {'fill':>8s} {'change':>8s}  worst path with fill")
worst_overall = {}
for mode in modes:
    for corner in corners:
        if (("nofill", mode, corner) not in tables) or (("fill", mode, corner) not in tables):
            continue
        for side, name in SIDES.items():
            before = tables["nofill", mode, corner][1].get(side)
            after = tables["fill", mode, corner][1].get(side)
            if before is None or after is None:
                faults.append(f"no {name} paths for {mode} {corner}")
                continue
            changed = "" if (before[1], before[2]) == (after[1], after[2]) else "  (changed)"
            out(f"{mode:8s} {corner:6s} {name:5s} {before[0]:8.3f} {after[0]:8.3f} "
                f"{after[0] - before[0]:+8.3f}  {after[2]} -> {after[1]}{changed}")
            if changed:
                out(f"{'':39s}  without fill: {before[2]} -> {before[1]}")
            for state, figure in (("nofill", before), ("fill", after)):
                key = (state, name)
                if key not in worst_overall or figure[0] < worst_overall[key][0]:
                    worst_overall[key] = (figure[0], mode, corner) + figure[1:]

            limit = args.setup_limit if side == "max" else args.hold_limit
            judged = [after[0]] if side == "max" else [after[0], before[0]]
            judged_path = after
            if side == "max" and open_patterns:
                ends_after = tables["fill", mode, corner][0][side]
                kept = [(figure[0], end, figure[1]) for end, figure in ends_after.items()
                        if not any(fnmatch.fnmatchcase(end, pattern) for pattern in open_patterns)]
                opened = [(figure[0], end, figure[1]) for end, figure in ends_after.items()
                          if any(fnmatch.fnmatchcase(end, pattern) for pattern in open_patterns)]
                if not kept:
                    faults.append(f"no {name} paths for {mode} {corner} outside {args.open_endpoints}")
                    continue
                judged = [min(kept)[0]]
                judged_path = (min(kept)[0], min(kept)[1], min(kept)[2])
                if opened:
                    worst_open = min(opened)
                    open_items.append(f"{name} {mode} {corner}: {worst_open[0]:.3f} ns with fill at "
                                      f"{worst_open[2]} -> {worst_open[1]}, judged apart")
            if min(judged) < limit:
                faults.append(f"{name} {mode} {corner}: {min(judged):.3f} ns below {limit:.3f} ns "
                              f"({judged_path[2]} -> {judged_path[1]})")

out()
for name in SIDES.values():
    if ("nofill", name) in worst_overall and ("fill", name) in worst_overall:
        before = worst_overall["nofill", name]
        after = worst_overall["fill", name]
        out(f"worst {name:5s}: {before[0]:.3f} ns without fill ({before[1]} {before[2]}), "
            f"{after[0]:.3f} ns with fill ({after[1]} {after[2]}), {after[0] - before[0]:+.3f} ns")

# ---- Endpoints the fill moved most -----------------------------------

out()
out(f"endpoints that the fill moved most (of the worst listed at each mode and corner)")
for side, name in SIDES.items():
    moved = {}
    for mode in modes:
        for corner in corners:
            if (("nofill", mode, corner) not in tables) or (("fill", mode, corner) not in tables):
                continue
            before = tables["nofill", mode, corner][0][side]
            after = tables["fill", mode, corner][0][side]
            for end, figure in after.items():
                if end in before:
                    change = figure[0] - before[end][0]
                    key = (end, corner)
                    if key not in moved or change < moved[key][0]:
                        moved[key] = (change, before[end][0], figure[0], mode)
    out(f"  {name}:")
    for (end, corner), (change, before, after, mode) in sorted(moved.items(), key=lambda item: item[1][0])[:args.moved]:
        out(f"    {change:+.3f} ns  {before:7.3f} -> {after:7.3f}  {mode:8s} {corner:5s} {end}")

out()
for item in open_items:
    out(f"OPEN  {item}")
for fault in faults:
    out(f"FAIL  {fault}")
if not faults:
    apart = f", setup of {args.open_endpoints} apart" if open_patterns else ""
    out(f"PASS  setup with fill >= {args.setup_limit:.3f} ns and hold >= {args.hold_limit:.3f} ns "
        f"with and without fill, {len(modes)} modes at {len(corners)} corners{apart}")

text = "\n".join(lines)
print(text)
if args.report:
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text + "\n")
sys.exit(1 if faults else 0)
