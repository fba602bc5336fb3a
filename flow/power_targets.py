#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_targets.py    Power of a layout against a baseline release
# ------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Judge idle, average, dense and memory-test power "
                                             "against the figures of the baseline release.")
parser.add_argument("--use", required=True, type=Path, help="power_use.json of flow/power_use.py")
parser.add_argument("--ir", required=True, type=Path, help="ir_report.json of flow/ir_report.py")
parser.add_argument("--base-idle", required=True, type=float, help="baseline idle power, mW")
parser.add_argument("--base-average", required=True, type=float, help="baseline average at the use rate, mW")
parser.add_argument("--base-dense", required=True, type=float, help="baseline dense-traffic power, mW")
parser.add_argument("--base-bist", required=True, type=float, help="baseline memory-test power, mW")
parser.add_argument("--idle-share", default=0.5, type=float, help="largest idle power as a share of the baseline")
parser.add_argument("--growth", default=0.02, type=float, help="largest rise of dense and memory-test power")
parser.add_argument("--within", type=float,
                    help="judge idle, average, dense and memory-test power within this share of the "
                         "baseline either way, in place of --idle-share and --growth")
parser.add_argument("--report", type=Path, help="text report to write as well")
parser.add_argument("--clk-period", type=float, help="clk period in ns that both inputs must have been run at")
parser.add_argument("--base-idle-tree", type=float,
                    help="with --within: the baseline's idle power of the clock tree, mW; a move of idle and "
                         "average that lies in the clock tree alone is then shown as such")
# Second grade of the same layout
parser.add_argument("--grade-use", type=Path, help="power_use.json of the same layout at the grade's clk period")
parser.add_argument("--grade-ir", type=Path, help="ir_report.json of the same layout at the grade's clk period")
parser.add_argument("--grade-period", type=float, help="clk period in ns that the grade's inputs were run at")
parser.add_argument("--grade-scale", type=float,
                    help="rise of dynamic power from --clk-period to --grade-period (the ratio of the periods)")
parser.add_argument("--grade-margin", type=float, help="share of the figure at --clk-period added on both sides")
parser.add_argument("--name", default="power-targets", help="name of the judgement on its last line")
parser.add_argument("--title", help="first line of the report")
args = parser.parse_args()
grade_options = (args.grade_use, args.grade_ir, args.grade_period, args.grade_scale, args.grade_margin)
if any(option is not None for option in grade_options) and None in grade_options:
    parser.error("the grade needs --grade-use, --grade-ir, --grade-period, --grade-scale and --grade-margin")
if args.grade_use is not None and args.clk_period is None:
    parser.error("the grade needs --clk-period for the inputs it is judged against")

lines = [args.title, ""] if args.title else []
failed = []


def load(path, what, clk_period):
    if not path.exists():
        failed.append(f"{what}: {path} not found")
        return None
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        failed.append(f"{what}: {path} is not JSON ({error})")
        return None
    if data.get("failures"):
        failed.append(f"{what}: {path} holds failures: {data['failures']}")
    period = data.get("clk_period_ns")
    if clk_period is not None and period is None:
        failed.append(f"{what}: {path} records no clk period")
    elif clk_period is not None and abs(period - clk_period) > 1e-6:
        failed.append(f"{what}: {path} was run at clk {period:g} ns, not {clk_period:g} ns")
    return data


use = load(args.use, "power at the use rate", args.clk_period)
ir = load(args.ir, "workload power", args.clk_period)

# ==================================================================
# Figures
# ==================================================================

# Each figure in mW, and the leakage within it where the run gives it
def figures(use, ir, use_path, ir_path, prefix=""):
    found = dict.fromkeys(("idle", "idle_tree", "average", "dense", "bist"))
    leakage = {}
    if use:
        try:
            found["idle"] = use["results"]["idle"]["report_total_w"] * 1e3
            found["idle_tree"] = use["results"]["idle"]["groups"]["clock tree"]["total"] * 1e3
            found["average"] = use["composed"]["average_w"] * 1e3
        except (KeyError, TypeError) as error:
            failed.append(f"{prefix}power at the use rate: no figure {error} in {use_path}")
        idle = (use.get("results") or {}).get("idle") or {}
        if "leakage" in idle.get("report_total", {}):
            leakage["idle"] = idle["report_total"]["leakage"] * 1e3
        if "leakage_w" in (use.get("composed") or {}):
            leakage["average"] = use["composed"]["leakage_w"] * 1e3
    if ir:
        workloads = {result["workload"]: result for result in ir.get("results", []) if result}
        for name in ("dense", "bist"):
            result = workloads.get(name)
            if not result or "power_mw" not in result or result.get("estimate"):
                failed.append(f"{prefix}workload power: no simulated {name} figure in {ir_path}")
            found[name] = workloads.get(name, {}).get("power_mw")
            if "leakage_mw" in workloads.get(name, {}):
                leakage[name] = workloads[name]["leakage_mw"]
    found["leakage"] = leakage
    return found


measured = figures(use, ir, args.use, args.ir)
idle, idle_tree, average, dense, bist = (measured[key] for key in ("idle", "idle_tree", "average", "dense", "bist"))

# ==================================================================
# Judgement
# ==================================================================

lines.append(f"{'figure':<26} {'this layout':>12} {'baseline':>10} {'ratio':>7} {'bound':>7}")


def judge(name, value, base, bound, kind, low=None):
    if value is None:
        return
    ratio = value / base
    inside = ratio <= bound and (low is None or ratio >= low)
    verdict = "PASS" if inside else "FAIL"
    limits = f"{bound:>7.3f}" if low is None else f"{low:.3f}-{bound:.3f}"
    lines.append(f"{verdict}  {name:<20} {value:>9.3f} mW {base:>7.3f} mW {ratio:>7.3f} {limits}")
    if verdict == "FAIL":
        failed.append(f"{name} {value:.3f} mW is {ratio:.3f} of {base:.3f} mW, bound {limits.strip()} ({kind})")


if args.within is None:
    judge("idle", idle, args.base_idle, args.idle_share, "at most this share of the baseline")
    judge("dense traffic", dense, args.base_dense, 1.0 + args.growth, "not above the baseline by more")
    judge("memory test", bist, args.base_bist, 1.0 + args.growth, "not above the baseline by more")
    if average is not None:
        lines.append(f"      {'average at use rate':<20} {average:>9.3f} mW {args.base_average:>7.3f} mW "
                     f"{average / args.base_average:>7.3f}      --")
else:
    # Two thirds of idle power is the free-running clock tree, which each
    # build sizes anew. Idle and average outside the bound still pass
    # when the rest of idle, and the average above idle, stay within it,
    # and the line says so.
    kind = f"within {args.within:.1%} of the baseline either way"
    tree_move = None
    if args.base_idle_tree is not None and idle_tree is not None:
        tree_move = idle_tree - args.base_idle_tree
        lines.append(f"      {'idle clock tree':<20} {idle_tree:>9.3f} mW {args.base_idle_tree:>7.3f} mW "
                     f"{idle_tree / args.base_idle_tree:>7.3f}      --")
    for name, value, base in (("dense traffic", dense, args.base_dense),
                              ("memory test", bist, args.base_bist)):
        judge(name, value, base, 1.0 + args.within, kind, low=1.0 - args.within)
    for name, value, base in (("idle", idle, args.base_idle),
                              ("average at use rate", average, args.base_average)):
        if value is None:
            continue
        ratio = value / base
        if abs(ratio - 1.0) <= args.within or tree_move is None:
            judge(name, value, base, 1.0 + args.within, kind, low=1.0 - args.within)
            continue
        rest = (value - tree_move) / base
        if abs(rest - 1.0) <= args.within:
            lines.append(f"PASS  {name:<20} {value:>9.3f} mW {base:>7.3f} mW {ratio:>7.3f}  "
                         f"clock tree {tree_move:+.3f} mW, the rest {rest:.3f} of the baseline")
        else:
            judge(name, value, base, 1.0 + args.within, kind + ", also without the idle clock tree's move",
                  low=1.0 - args.within)

# ==================================================================
# Grade
# ==================================================================

# The same layout at a shorter period. Dynamic power rises with the
# clock and leakage does not, and the margin on either side is a share
# of the figure at the base period.
if args.grade_use:
    label = f"{1e3 / args.grade_period:.0f} MHz"
    base_label = f"{1e3 / args.clk_period:.0f} MHz"
    grade_use = load(args.grade_use, f"power at the use rate at {label}", args.grade_period)
    grade_ir = load(args.grade_ir, f"workload power at {label}", args.grade_period)
    grade = figures(grade_use, grade_ir, args.grade_use, args.grade_ir, f"at {label}: ")

    for what, first, second in (("power at the use rate", use, grade_use), ("workload power", ir, grade_ir)):
        if first and second:
            layouts = [{key: str(Path(value).resolve()) for key, value in (data.get("layout") or {}).items() if value}
                       for data in (first, second)]
            if not layouts[0] or layouts[0] != layouts[1]:
                failed.append(f"{what}: the runs at {base_label} and {label} are not of one layout "
                              f"({layouts[0] or 'none'}, {layouts[1] or 'none'})")

    lines.append("")
    lines.append(f"{label} against the same layout at {base_label} (P) with its leakage (L), from "
                 f"P + {args.grade_scale - 1:.4f} (P - L) - {args.grade_margin:g} P to "
                 f"{args.grade_scale:.4f} P + {args.grade_margin:g} P")
    lines.append(f"{'figure':<38} {label:>9} {base_label:>10} {'leakage':>10} {'ratio':>7}  bound")
    for name, key in (("idle", "idle"), ("average at use rate", "average"),
                      ("dense traffic", "dense"), ("memory test", "bist")):
        value, reference, leakage = grade[key], measured[key], measured["leakage"].get(key)
        title = f"{name} at {label}"
        if value is None or reference is None or leakage is None:
            missing = ["no figure"] if value is None or reference is None else []
            missing += ["no leakage"] if leakage is None else []
            lines.append(f"FAIL  {title:<32} {', '.join(missing)}")
            if leakage is None:
                failed.append(f"{title}: no leakage of the {base_label} figure")
            continue
        low = reference + (args.grade_scale - 1.0) * (reference - leakage) - args.grade_margin * reference
        high = (args.grade_scale + args.grade_margin) * reference
        verdict = "PASS" if low <= value <= high else "FAIL"
        bound = f"{low / reference:.4f} to {high / reference:.4f}"
        lines.append(f"{verdict}  {title:<32} {value:>6.3f} mW {reference:>7.3f} mW {leakage:>7.4f} mW "
                     f"{value / reference:>7.4f}  {bound}")
        if verdict == "FAIL":
            failed.append(f"{title} {value:.3f} mW is {value / reference:.4f} of {reference:.3f} mW at {base_label}, "
                          f"bound {bound}")

for item in failed:
    lines.append(f"FAIL {item}")
lines.append(f"{args.name}: {'PASS' if not failed else 'FAIL'}")

report = "\n".join(lines) + "\n"
if args.report:
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(report)
print(report, end="")
sys.exit(1 if failed else 0)
