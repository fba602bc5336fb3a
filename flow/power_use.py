#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_use.py    Idle power, frame energy and use-rate average
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

parser = argparse.ArgumentParser(description="Idle power, frame energy and average power at the use rate.")
parser.add_argument("--netlist", required=True, type=Path, help="netlist the activity is simulated on")
parser.add_argument("--spef", required=True, type=Path)
parser.add_argument("--def", dest="def_file", required=True, type=Path)
parser.add_argument("--work", default=ROOT / "build/power_use", type=Path)
parser.add_argument("--workloads", default="idle,events,dense")
parser.add_argument("--events-frame", default=22, type=int)
parser.add_argument("--dense-frame", default=4, type=int)
parser.add_argument("--rate", default=100.0, type=float, help="frames a second of every stream")
parser.add_argument("--clk-period", default=float(os.environ.get("CLK_PERIOD") or 10.0), type=float,
                    help="clk period in ns of the simulation and the power analysis; default env CLK_PERIOD, "
                         "else 10.0")
parser.add_argument("--tolerance", default=0.5, type=float, help="percent between the groups and the total")
parser.add_argument("--threads", default=4, type=int)
parser.add_argument("--simulator", help="command of the activity simulation (see tests/power/activity.py)")
parser.add_argument("--openroad", help="OpenROAD command; default openroad with the thread count")
parser.add_argument("--skip-sim", action="store_true", help="take the activity of the last run")
parser.add_argument("--reuse", action="store_true", help="take the activity and power analysis of the last run")
parser.add_argument("--report-name", default="power_use")
parser.add_argument("--used-from", type=Path,
                    help="settings of a metal-only change, whose spare_cells_used get a share of their own")
# Bad inputs of the negative test
parser.add_argument("--instances-from", metavar="WORKLOAD",
                    help="group the per-instance power of another workload's last run")
parser.add_argument("--drop-group", metavar="GROUP", help="leave the masters of one group out of the grouping")
args = parser.parse_args()

openroad = shlex.split(args.openroad) if args.openroad else \
    ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)]
args.work.mkdir(parents=True, exist_ok=True)

# ==================================================================
# Workloads
# ==================================================================

# events drives stream 0 alone, so the bench mirrors it on all four
# streams; dense marks every stream's frame, four marks a frame. The
# bench's idle window is 2000 clk cycles.
WORKLOADS = {
    "idle": {"mode": "idle", "plusargs": ["+scenario=tests/cases/events.hex", "+mirror"],
             "what": "set-up of the events scenario on four streams, RUN = 1, no frame pending"},
    "events": {"mode": "frame", "plusargs": ["+scenario=tests/cases/events.hex", "+mirror",
                                             f"+frame={args.events_frame}", "+frame_marks=1"],
               "what": f"frame {args.events_frame} of the events scenario on each of the four streams"},
    "dense": {"mode": "frame", "plusargs": ["+scenario=tests/cases/dense.hex",
                                            f"+frame={args.dense_frame}", "+frame_marks=4"],
              "what": f"frame {args.dense_frame} of the dense scenario, all four streams"},
}

SPARE = re.compile(r"^spare_(g\d\d|clock)_")
REVISION = re.compile(r"\.g_bit\\?\[\d+\\?\]\.u_(cell|tie_high|tie_low)$")
GROUPS = ["clock tree", "clock gates", "registers", "combinational", "macros", "pads", "physical"]
PAD = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)(_\d+)?$")
MACRO_REGISTERS = re.compile(r"^u_core\.(u_wgt\d|u_hist|u_acc\d)$")


def simulate(name, vcd):
    workload = WORKLOADS[name]
    command = [sys.executable, str(ROOT / "tests/power/activity.py"), "--netlist", str(args.netlist),
               "--mode", workload["mode"], "--vcd", str(vcd), "--work", str(args.work / "sim"),
               "--threads", str(args.threads)]
    command += ["--simulator", args.simulator] if args.simulator else []
    command += workload["plusargs"] + [f"+clk_period_ns={args.clk_period}", "+limit_ns=2e7"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"power_use: {name}: simulation failed: {result.stderr.strip()}")


# Period that a log states, against the one asked for
def period_failure(name, log, pattern, what):
    found = re.search(pattern, log.read_text(), re.M) if log.exists() else None
    if not found:
        return f"{name}: no clk period in {log}"
    if abs(float(found.group(1)) - args.clk_period) > 1e-5:
        return f"{name}: {what} at clk {float(found.group(1)):g} ns, not {args.clk_period:g} ns"
    return None


def window_ns(log):
    found = re.search(r"^window closes at [0-9.]+ ns, ([0-9.]+) ns long", log.read_text(), re.M)
    if not found:
        sys.exit(f"power_use: no window in {log}")
    return float(found.group(1))


def analyse(name, vcd, out):
    environment = dict(os.environ, POWER_DEF=str(args.def_file), POWER_SPEF=str(args.spef),
                       POWER_ACTIVITY=str(vcd), POWER_SDC="constraints/func.sdc", POWER_SCOPE="power_tb/dut",
                       POWER_OUT=str(out), POWER_WORKLOAD=name, CLK_PERIOD=str(args.clk_period))
    log = out / "power_use.log"
    with open(log, "w") as handle:
        result = subprocess.run(openroad + [str(ROOT / "flow/power_use.tcl")], cwd=ROOT, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"power_use: {name}: power analysis failed, see {log}")


# Unit of a register or clock gate from its instance name
def unit_of(instance):
    parts = instance.lstrip("\\").split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return parts[0] if parts[0] != "u_core" else "u_core top"
    unit = "u_core." + re.sub(r"\[.*$", "", parts[1])
    if MACRO_REGISTERS.match(unit):
        return "u_core.u_wgt*, u_hist, u_acc* (macro output registers)"
    return unit


def group_power(name, out, failures):
    source = args.work / args.instances_from if args.instances_from else out
    source_name = args.instances_from or name
    totals = {}
    for line in (out / f"{name}.total.txt").read_text().splitlines():
        fields = line.split()
        totals[fields[0]] = [float(value) for value in fields[1:]]
    log_text = (out / "power_use.log").read_text()
    annotated = re.search(r"^Annotated (\d+) pin activities", log_text, re.M)
    annotated = int(annotated.group(1)) if annotated else 0
    report_total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", (out / f"{name}.power.rpt").read_text(), re.M)
    if not report_total:
        sys.exit(f"power_use: {name}: no Total line in {out / f'{name}.power.rpt'}")
    report_total = [float(value) for value in report_total.groups()]

    # clock network
    loads = defaultdict(set)
    traced = set()
    for line in (source / f"{source_name}.clock.txt").read_text().splitlines():
        # The database escapes the brackets that the timer's names keep
        net, driver, load, master, pin = re.sub(r"\\(.)", r"\1", line).split()
        loads[driver].add(load)
        traced.add(load)

    # instances
    rows = defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
    kinds = {}
    power = {}
    masters = defaultdict(lambda: defaultdict(int))
    ungrouped = []
    for line in (source / f"{source_name}.instances.txt").read_text().splitlines():
        instance, master, kind, internal, switching, leakage = line.split()
        if kind == "macro":
            group = "macros"
        elif kind == "register":
            group = "registers"
        elif kind == "gate":
            group = "clock gates"
        elif kind == "none" and PAD.match(master):
            group = "pads"
        elif kind == "logic" and PHYSICAL.match(master):
            group = "physical"
        elif kind == "logic" and instance in traced:
            group = "clock tree"
        elif kind == "logic":
            group = "combinational"
        else:
            group = None
        if group is None or group == args.drop_group:
            ungrouped.append(f"{instance} ({master})")
            continue
        values = (float(internal), float(switching), float(leakage))
        row = rows[group]
        row["cells"] += 1
        row["internal"] += values[0]
        row["switching"] += values[1]
        row["leakage"] += values[2]
        kinds[instance] = group
        power[instance] = sum(values)
        masters[group][re.sub(r"_\d+$", "", master)] += 1

    count, block_count = totals["instances"]
    if ungrouped:
        failures.append(f"{name}: {len(ungrouped)} instances in no group, first {ungrouped[0]}")
    if int(count) != int(block_count) or len(kinds) + len(ungrouped) != int(block_count):
        failures.append(f"{name}: {len(kinds) + len(ungrouped)} instances read of {int(block_count)} in the block")

    for row in rows.values():
        row["total"] = row["internal"] + row["switching"] + row["leakage"]
    group_sum = sum(row["total"] for row in rows.values())
    total = report_total[3]
    difference = 100.0 * (group_sum - total) / total if total else 100.0
    if abs(difference) > args.tolerance:
        failures.append(f"{name}: groups sum to {group_sum * 1e3:.4f} mW, report_power total {total * 1e3:.4f} mW "
                        f"({difference:+.2f} %, tolerance {args.tolerance} %)")
    if abs(totals["total"][3] - total) > 1e-6 * total:
        failures.append(f"{name}: design power {totals['total'][3]} W differs from the report's {total} W")
    expected = int(totals["pins"][0])
    if annotated < expected:
        failures.append(f"{name}: VCD annotated {annotated} pins, expected at least {expected}")

    # Clock-tree cells to the units of the registers and gates they
    # serve, with the number of clock pins of each unit below them
    served = {}

    def units_below(instance):
        if instance in served:
            return served[instance]
        found = Counter()
        served[instance] = found
        for load in loads.get(instance, ()):
            group = kinds.get(load)
            if group in ("registers", "clock gates"):
                found[unit_of(load)] += 1
                if group == "clock gates":
                    found.update(units_below(load))
            elif group == "macros":
                found["macros"] += 1
            elif group == "clock tree":
                found.update(units_below(load))
        return found

    units = defaultdict(lambda: {"registers": 0, "registers_mw": 0.0, "gates": 0, "gates_mw": 0.0,
                                 "tree": 0, "tree_mw": 0.0, "tree_by_pins_mw": 0.0})
    shared = {"cells": 0, "mw": 0.0}
    for instance, group in kinds.items():
        if group == "registers":
            units[unit_of(instance)]["registers"] += 1
            units[unit_of(instance)]["registers_mw"] += power[instance] * 1e3
        elif group == "clock gates":
            units[unit_of(instance)]["gates"] += 1
            units[unit_of(instance)]["gates_mw"] += power[instance] * 1e3
        elif group == "clock tree":
            below = units_below(instance)
            pins = sum(below.values())
            for unit, count in below.items():
                units[unit]["tree_by_pins_mw"] += power[instance] * 1e3 * count / pins
            if len(below) == 1 and "macros" not in below:
                unit = next(iter(below))
                units[unit]["tree"] += 1
                units[unit]["tree_mw"] += power[instance] * 1e3
            else:
                shared["cells"] += 1
                shared["mw"] += power[instance] * 1e3
    for unit in units.values():
        unit["total_mw"] = unit["registers_mw"] + unit["gates_mw"] + unit["tree_mw"]

    # Shares of the spare set (its cells, clock gates and ties) and of
    # the metal-programmable constants, inside the groups above
    shares = {"spare set": {"cells": 0, "mw": 0.0}, "revision cells": {"cells": 0, "mw": 0.0}}
    if spare_used:
        shares["spare cells in use"] = {"cells": 0, "mw": 0.0}
    for instance, value in power.items():
        if instance in spare_used:
            shares["spare cells in use"]["cells"] += 1
            shares["spare cells in use"]["mw"] += value * 1e3
        if SPARE.match(instance):
            share = shares["spare set"]
        elif REVISION.search(instance):
            share = shares["revision cells"]
        else:
            continue
        share["cells"] += 1
        share["mw"] += value * 1e3

    return {
        "workload": name,
        "what": WORKLOADS[name]["what"],
        "annotated_pins": annotated,
        "expected_pins": expected,
        "instances": int(block_count),
        "groups": {group: dict(rows[group]) for group in GROUPS if group in rows},
        "masters": {group: dict(masters[group]) for group in ("clock tree", "clock gates")},
        "group_sum_w": group_sum,
        "report_total_w": total,
        "report_total": dict(zip(("internal", "switching", "leakage", "total"), report_total)),
        "difference_pct": difference,
        "units": dict(sorted(units.items(), key=lambda item: -item[1]["total_mw"])),
        "shared_tree": shared,
        "shares": shares,
    }


# ==================================================================
# Runs
# ==================================================================

# Spare cells that a metal-only change took into use, a share of the
# spare set
spare_used = set()
if args.used_from:
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from spare_report import settings_list
    spare_used = set(settings_list(args.used_from, "spare_cells_used") or [])
    if not spare_used:
        sys.exit(f"power_use: no spare_cells_used list in {args.used_from}")

names = args.workloads.split(",")
failures = []
results = {}
for name in names:
    if name not in WORKLOADS:
        sys.exit(f"power_use: unknown workload {name}")
    out = args.work / name
    out.mkdir(parents=True, exist_ok=True)
    vcd = out / f"{name}.vcd"
    started = time.time()
    if not args.skip_sim and not args.reuse:
        simulate(name, vcd)
    if not vcd.exists():
        sys.exit(f"power_use: {name}: no activity in {vcd}")
    simulated = time.time()
    if not args.reuse:
        analyse(name, vcd, out)
    result = group_power(name, out, failures)
    result["window_ns"] = window_ns(vcd.with_suffix(".log"))
    for failure in (period_failure(name, vcd.with_suffix(".log"), r"^clk period ([0-9.]+) ns", "simulated"),
                    period_failure(name, out / "power_use.log", r"^clock clk period ([0-9.]+) ns", "analysed")):
        if failure:
            failures.append(failure)
    result["seconds"] = {"simulation": round(simulated - started), "power": round(time.time() - simulated)}
    results[name] = result
    print(f"power_use: {name}: {result['report_total_w'] * 1e3:.4f} mW over {result['window_ns'] / 1e3:.3f} us, "
          f"{result['seconds']['simulation']} s simulation, {result['seconds']['power']} s power")

# ==================================================================
# Use rate
# ==================================================================

# One window holds a frame of every stream, so the rate of windows is the
# rate of frames of one stream.
composed = None
if "idle" in results and "events" in results:
    idle_w = results["idle"]["report_total_w"]
    window_s = results["events"]["window_ns"] * 1e-9
    energy_j = results["events"]["report_total_w"] * window_s
    if args.rate * window_s >= 1.0:
        failures.append(f"windows of {window_s * 1e6:.1f} us do not fit {args.rate:g} times a second")
    average_w = idle_w + args.rate * (energy_j - idle_w * window_s)
    by_group = {}
    for group in GROUPS:
        idle_group = results["idle"]["groups"].get(group, {}).get("total", 0.0)
        frame_group = results["events"]["groups"].get(group, {}).get("total", 0.0) * window_s
        by_group[group] = idle_group + args.rate * (frame_group - idle_group * window_s)
    idle_leakage_w = results["idle"]["report_total"]["leakage"]
    leakage_w = idle_leakage_w + args.rate * (results["events"]["report_total"]["leakage"] - idle_leakage_w) * window_s
    composed = {"idle_w": idle_w, "rate_per_s": args.rate, "window_s": window_s, "energy_j": energy_j,
                "average_w": average_w, "leakage_w": leakage_w, "by_group_w": by_group}

# ==================================================================
# Report
# ==================================================================

def table(result):
    window_s = result["window_ns"] * 1e-9
    frame = result["workload"] != "idle"
    lines = [f"{result['workload']}: {result['what']}",
             f"window {result['window_ns'] / 1e3:.3f} us, {result['annotated_pins']} pins annotated "
             f"(at least {result['expected_pins']} expected), {result['instances']} instances",
             f"{'group':<14} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
             f"{'total mW':>10} {'share':>7}" + (f" {'energy nJ':>10}" if frame else "")]
    total = result["report_total_w"]
    leakage = 0.0
    for group in GROUPS:
        row = result["groups"].get(group)
        if row is None:
            continue
        leakage += row["leakage"]
        lines.append(f"{group:<14} {row['cells']:>7} {row['internal'] * 1e3:>12.4f} {row['switching'] * 1e3:>13.4f} "
                     f"{row['leakage'] * 1e3:>11.5f} {row['total'] * 1e3:>10.4f} {100 * row['total'] / total:>6.1f}%"
                     + (f" {row['total'] * window_s * 1e9:>10.3f}" if frame else ""))
    lines.append(f"{'sum of groups':<14} {'':>7} {'':>12} {'':>13} {'':>11} {result['group_sum_w'] * 1e3:>10.4f} "
                 f"{100 * result['group_sum_w'] / total:>6.1f}%"
                 + (f" {result['group_sum_w'] * window_s * 1e9:>10.3f}" if frame else ""))
    report = result["report_total"]
    lines.append(f"{'report_power':<14} {'':>7} {report['internal'] * 1e3:>12.4f} {report['switching'] * 1e3:>13.4f} "
                 f"{report['leakage'] * 1e3:>11.5f} {total * 1e3:>10.4f} {'100.0%':>7}"
                 + (f" {total * window_s * 1e9:>10.3f}" if frame else ""))
    lines.append(f"{'leakage':<14} {'':>7} {'':>12} {'':>13} {'':>11} {leakage * 1e3:>10.5f} "
                 f"{100 * leakage / total:>6.2f}%")
    lines.append("clock tree cells: " + ", ".join(f"{count} {master}" for master, count
                                                  in sorted(result["masters"]["clock tree"].items())))
    lines.append("within the groups: " + ", ".join(
        f"{name} {share['cells']} cells {share['mw']:.5f} mW ({100 * share['mw'] / (total * 1e3):.3f}%)"
        for name, share in result["shares"].items()))
    return lines


lines = [f"Power at the use rate, typical corner (1.2 V, 25 C), func constraints, clk {args.clk_period:g} ns",
         f"layout {args.def_file}, {args.spef}, netlist {args.netlist}",
         "pads: Liberty not loaded, given as 0 (its tables mix the core and I/O supplies)",
         ""]
for name in names:
    lines += table(results[name]) + [""]

if "idle" in results:
    idle = results["idle"]
    idle_mw = idle["report_total_w"] * 1e3
    lines.append("idle power by unit: registers, clock gates and the clock-tree cells that serve the unit alone;")
    lines.append("the last column splits every clock-tree cell over the units by the clock pins it serves")
    lines.append(f"{'unit':<56} {'regs':>5} {'regs mW':>8} {'gates mW':>9} {'tree':>5} {'tree mW':>8} "
                 f"{'total mW':>9} {'share':>6} {'by pins mW':>11}")
    for unit, row in sorted(idle["units"].items(), key=lambda item: -item[1]["total_mw"]):
        lines.append(f"{unit:<56} {row['registers']:>5} {row['registers_mw']:>8.4f} {row['gates_mw']:>9.4f} "
                     f"{row['tree']:>5} {row['tree_mw']:>8.4f} {row['total_mw']:>9.4f} "
                     f"{100 * row['total_mw'] / idle_mw:>5.1f}% {row['tree_by_pins_mw']:>11.4f}")
    shared = idle["shared_tree"]
    lines.append(f"{'clock tree shared by several units or macros':<56} {'':>5} {'':>8} {'':>9} "
                 f"{shared['cells']:>5} {shared['mw']:>8.4f} {shared['mw']:>9.4f} {100 * shared['mw'] / idle_mw:>5.1f}%")
    lines.append("")

if composed:
    c = composed
    lines.append(f"average at {c['rate_per_s']:g} frames/s on each of four streams ({4 * c['rate_per_s']:g} frames/s), "
                 f"events scenario")
    lines.append(f"P_avg = P_idle + rate x (E_window - P_idle x T_window)")
    lines.append(f"      = {c['idle_w'] * 1e3:.4f} mW + {c['rate_per_s']:g}/s x ({c['energy_j'] * 1e9:.3f} nJ - "
                 f"{c['idle_w'] * 1e3:.4f} mW x {c['window_s'] * 1e6:.3f} us)")
    lines.append(f"      = {c['idle_w'] * 1e3:.4f} mW + {c['rate_per_s']:g}/s x "
                 f"{(c['energy_j'] - c['idle_w'] * c['window_s']) * 1e9:.3f} nJ")
    lines.append(f"      = {c['average_w'] * 1e3:.4f} mW")
    lines.append("by group: " + ", ".join(f"{group} {value * 1e3:.4f} mW" for group, value in c["by_group_w"].items()))
    lines.append("")

for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append(f"power_use: {'FAIL' if failures else 'PASS'}")

text = "\n".join(lines) + "\n"
(args.work / f"{args.report_name}.txt").write_text(text)
(args.work / f"{args.report_name}.json").write_text(json.dumps(
    {"layout": {"def": str(args.def_file), "spef": str(args.spef), "netlist": str(args.netlist)},
     "clk_period_ns": args.clk_period, "results": results, "composed": composed, "failures": failures}, indent=2))
print(text, end="")
sys.exit(1 if failures else 0)
