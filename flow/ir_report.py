#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_report.py    Power and IR drop over the three workloads
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

parser = argparse.ArgumentParser(description="Power and static IR drop of each workload, scaled to the margin.")
parser.add_argument("--def", dest="def_file", required=True, type=Path)
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--spef", type=Path)
parser.add_argument("--work", default=ROOT / "build/power", type=Path)
parser.add_argument("--workloads", default="dense,bist,shift")
parser.add_argument("--limit", default=2.0, type=float, help="largest drop per rail in percent of the supply")
parser.add_argument("--factor", default=1.25, type=float, help="margin on the heaviest workload's current")
parser.add_argument("--strip-layer", help="remove the supply straps of this layer before the grid solve")
parser.add_argument("--out", type=Path, help="folder of the results; default: the work folder")
parser.add_argument("--report-name", default="ir_report", help="name of the report files in the results folder")
parser.add_argument("--skip-sim", action="store_true", help="take the activity of the last run")
parser.add_argument("--judge-only", action="store_true", help="judge the results of the last run again")
parser.add_argument("--report-only", action="store_true", help="report without the limit")
parser.add_argument("--clk-period", default=float(os.environ.get("CLK_PERIOD") or 10.0), type=float,
                    help="clk period in ns of func and bist, in the simulation and the grid solve; "
                         "default env CLK_PERIOD, else 10.0")
parser.add_argument("--threads", default=4, type=int)
parser.add_argument("--simulator", help="command of the activity simulation (see tests/power/activity.py)")
args = parser.parse_args()

# Constraints, clk period and activity window of each workload. The
# bench counts the windows of dense traffic and the memory test in clk
# cycles.
cycle_us = args.clk_period / 1e3
WORKLOADS = {
    "dense": {"sdc": "constraints/func.sdc", "period": args.clk_period,
              "what": f"dense traffic, {2000 * cycle_us:g} us after the fourth commit"},
    "bist":  {"sdc": "constraints/bist.sdc", "period": args.clk_period,
              "what": f"memory test of all 11 macros, {2000 * cycle_us:g} us from {4000 * cycle_us:g} us "
                      "after its start"},
    "shift": {"sdc": "constraints/shift.sdc", "period": 40.0,
              "what": "scan shift on 8 chains, 200 cycles at 25 MHz"},
}

args.work.mkdir(parents=True, exist_ok=True)
args.out = args.out or args.work
args.out.mkdir(parents=True, exist_ok=True)
openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)]


# Average current limits of the routing layers, mA per um of width
def density_limits():
    lef = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    limits = {}
    layer = None
    for line in lef.read_text().splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)", line)
        if found and layer:
            limits[layer] = float(found.group(1))
    return limits


# Worst wire segment of each rail and layer against its limit, taking
# the narrowest supply wire of the layer; vias are not judged, since
# the solver's via segments do not say how many cuts they stand for.
def current_density(out, name):
    widths = {}
    for line in (out / "widths.txt").read_text().splitlines():
        layer, width = line.split()
        widths[layer] = float(width)
    limits = density_limits()
    worst = {}
    for rail in ("VDD", "VSS"):
        with open(out / f"{name}.{rail}.em.csv") as table:
            next(table)
            for row in table:
                fields = row.rstrip().split(",")
                if fields[0] != fields[3] or fields[0] not in widths or fields[0] not in limits:
                    continue
                ratio = float(fields[6]) * 1e3 / widths[fields[0]] / limits[fields[0]]
                key = f"{rail} {fields[0]}"
                if ratio > worst.get(key, (0.0,))[0]:
                    worst[key] = (ratio, float(fields[6]) * 1e3, widths[fields[0]], limits[fields[0]])
    return worst


def run_workload(name):
    out = args.out / name
    out.mkdir(parents=True, exist_ok=True)
    vcd = args.work / name / f"{name}.vcd"
    estimate = None
    if args.skip_sim and not vcd.exists():
        estimate = "0.2"
        print(f"ir_report: {name}: no activity in {vcd}; activity estimated")
    if not args.judge_only and not args.skip_sim:
        simulation = subprocess.run([sys.executable, str(ROOT / "tests/power/activity.py"),
                                     "--netlist", str(args.netlist), "--mode", name, "--vcd", str(vcd),
                                     "--work", str(args.work / "sim"), "--threads", str(args.threads)]
                                    + (["--simulator", args.simulator] if args.simulator else [])
                                    + [f"+clk_period_ns={args.clk_period}"],
                                    cwd=ROOT, capture_output=True, text=True)
        print(simulation.stdout, end="")
        if simulation.returncode != 0:
            # No simulated activity: every pin toggles at 0.2 per cycle of
            # its clock, a busy datapath, so that the grid is still judged.
            print(f"ir_report: {name}: simulation failed ({simulation.stderr.strip()}); activity estimated")
            estimate = "0.2"
    if not args.judge_only:
        environment = dict(os.environ,
                           POWER_DEF=str(args.def_file), POWER_SDC=WORKLOADS[name]["sdc"],
                           POWER_ACTIVITY="none" if estimate else str(vcd), POWER_ESTIMATE=estimate or "",
                           POWER_SCOPE="power_tb/dut", POWER_OUT=str(out), POWER_WORKLOAD=name,
                           POWER_SPEF=str(args.spef) if args.spef else "",
                           POWER_STRIP_LAYER=args.strip_layer or "", CLK_PERIOD=str(args.clk_period))
        with open(out / "ir_drop.log", "w") as log:
            solve = subprocess.run(openroad + [str(ROOT / "flow/ir_drop.tcl")], cwd=ROOT, env=environment,
                                   stdout=log, stderr=subprocess.STDOUT)
        (out / "estimate.txt").write_text(estimate or "")
        if solve.returncode != 0:
            print(f"ir_report: {name}: grid solve failed, see {out / 'ir_drop.log'}")
            return None
    results = out / f"{name}.ir.txt"
    if not results.exists():
        print(f"ir_report: {name}: no results in {out}")
        return None
    figures = {"workload": name, "estimate": (out / "estimate.txt").read_text().strip() or None}
    for line in results.read_text().splitlines():
        fields = line.split()
        if fields[0] in ("VDD", "VSS"):
            figures[fields[0]] = {"drop_mv": float(fields[2]), "drop_pct": float(fields[4])}
        elif fields[0] == "power_mw":
            figures["power_mw"] = float(fields[1])

    # leakage within the total
    power_report = out / f"{name}.power.rpt"
    total = re.search(r"^Total\s+\S+\s+\S+\s+(\S+)\s+\S+", power_report.read_text(), re.M) \
        if power_report.exists() else None
    if total:
        figures["leakage_mw"] = float(total.group(1)) * 1e3

    figures["density"] = current_density(out, name)
    log_text = (out / "ir_drop.log").read_text()
    annotated = re.search(r"Annotated (\d+) pin activities", log_text)
    figures["annotated_pins"] = int(annotated.group(1)) if annotated else 0

    # Periods of the grid solve and of the simulation against the ones
    # asked for; results of another period are no results.
    solved = re.search(r"^clock clk period ([0-9.]+) ns", log_text, re.M)
    figures["periods"] = {"solve": float(solved.group(1)) if solved else None}
    if not figures["estimate"]:
        simulation_log = vcd.with_suffix(".log")
        simulated = re.search(r"^clk period ([0-9.]+) ns", simulation_log.read_text(), re.M) \
            if simulation_log.exists() else None
        figures["periods"]["simulation"] = float(simulated.group(1)) if simulated else None
    expected = {"solve": WORKLOADS[name]["period"], "simulation": args.clk_period}
    for step, period in figures["periods"].items():
        if period is None or abs(period - expected[step]) > 1e-5:
            reasons[name] = (f"clk period of the {step} {'not found' if period is None else f'{period:g} ns'}, "
                             f"expected {expected[step]:g} ns")
            print(f"ir_report: {name}: {reasons[name]}")
            return None
    return figures


# ==================================================================
# Workloads
# ==================================================================

names = args.workloads.split(",")
reasons = {}
results = [run_workload(name) for name in names]
failed = [name for name, result in zip(names, results) if result is None or "VDD" not in result or "VSS" not in result]

# ==================================================================
# Judgement
# ==================================================================

# Static drop is linear in the load current (the grid is a resistive
# network fed at fixed voltages), so 1.25 times the current gives 1.25
# times the drop.
lines = [f"IR drop at {args.factor} times each workload's current, limit {args.limit:.2f} % of 1.2 V per rail",
         f"layout {args.def_file}, netlist {args.netlist}"
         + (f", straps on {args.strip_layer} removed" if args.strip_layer else ""),
         f"clk {args.clk_period:g} ns in func and bist, 40 ns in shift",
         "",
         f"{'workload':<8} {'power mW':>9} {'VDD %':>7} {'VSS %':>7} {'VDD x%.2f' % args.factor:>10} "
         f"{'VSS x%.2f' % args.factor:>10}  activity"]
over = []
good = [result for result in results if result and "VDD" in result and "VSS" in result]
for result in good:
    scaled = {rail: result[rail]["drop_pct"] * args.factor for rail in ("VDD", "VSS")}
    result["scaled_pct"] = scaled
    source = (f"estimate, toggle rate {result['estimate']}" if result["estimate"]
              else f"simulated, {result['annotated_pins']} pins annotated")
    lines.append(f"{result['workload']:<8} {result['power_mw']:>9.2f} {result['VDD']['drop_pct']:>7.3f} "
                 f"{result['VSS']['drop_pct']:>7.3f} {scaled['VDD']:>10.3f} {scaled['VSS']:>10.3f}  {source}")
    for rail in ("VDD", "VSS"):
        if scaled[rail] > args.limit:
            over.append(f"{result['workload']} {rail} {scaled[rail]:.3f} % over {args.limit:.2f} %")

lines.append("")
lines.append(f"current density at {args.factor} times the current, worst wire segment per rail and layer, "
             "over the layer's limit at its narrowest supply wire")
for result in good:
    worst = sorted(result["density"].items(), key=lambda item: -item[1][0])[:3]
    lines.append(f"{result['workload']:<8} " + ", ".join(
        f"{key} {ratio * args.factor:.2f} ({current * args.factor:.3f} mA on {width:g} um, limit {limit:g} mA/um)"
        for key, (ratio, current, width, limit) in worst))
    for key, (ratio, current, width, limit) in result["density"].items():
        if ratio * args.factor > 1.0:
            over.append(f"{result['workload']} {key} current density {ratio * args.factor:.2f} times its limit")

lines.append("")
if good:
    heaviest = max(good, key=lambda result: max(result["VDD"]["drop_pct"], result["VSS"]["drop_pct"]))
    lines.append(f"heaviest workload: {heaviest['workload']} ({WORKLOADS[heaviest['workload']]['what']})")
for name in failed:
    lines.append(f"FAIL {name}: no result" + (f" ({reasons[name]})" if name in reasons else ""))
# An estimated activity lets the grid be solved, but judges no workload
for result in good:
    if result["estimate"]:
        over.append(f"{result['workload']}: activity estimated, not simulated")
for item in over:
    lines.append(f"FAIL {item}")
passed = not failed and (not over or args.report_only)
lines.append(f"ir: {'PASS' if passed else 'FAIL'}")

report = "\n".join(lines) + "\n"
(args.out / f"{args.report_name}.txt").write_text(report)
layout = {"def": str(args.def_file), "spef": str(args.spef) if args.spef else None, "netlist": str(args.netlist)}
(args.out / f"{args.report_name}.json").write_text(json.dumps({"layout": layout, "clk_period_ns": args.clk_period,
                                                      "limit_pct": args.limit, "factor": args.factor,
                                                      "results": good, "failed": failed, "over": over,
                                                      "passed": passed}, indent=2))
print(report, end="")
sys.exit(0 if passed else 1)
