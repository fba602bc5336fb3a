#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_targets.py    Power of a layout against release 1.0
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
parser.add_argument("--base-idle-tree", type=float,
                    help="with --within: the baseline's idle power of the clock tree, mW; a move of idle and "
                         "average that lies in the clock tree alone is then shown as such")
args = parser.parse_args()

lines = []
failed = []


def load(path, what):
    if not path.exists():
        failed.append(f"{what}: {path} not found")
        return None
    data = json.loads(path.read_text())
    if data.get("failures"):
        failed.append(f"{what}: {path} holds failures: {data['failures']}")
    return data


use = load(args.use, "power at the use rate")
ir = load(args.ir, "workload power")

# ==================================================================
# Figures
# ==================================================================

idle = idle_tree = average = dense = bist = None
if use:
    try:
        idle = use["results"]["idle"]["report_total_w"] * 1e3
        idle_tree = use["results"]["idle"]["groups"]["clock tree"]["total"] * 1e3
        average = use["composed"]["average_w"] * 1e3
    except (KeyError, TypeError) as error:
        failed.append(f"power at the use rate: no figure {error} in {args.use}")
if ir:
    workloads = {result["workload"]: result for result in ir.get("results", []) if result}
    for name in ("dense", "bist"):
        result = workloads.get(name)
        if not result or "power_mw" not in result or result.get("estimate"):
            failed.append(f"workload power: no simulated {name} figure in {args.ir}")
    dense = workloads.get("dense", {}).get("power_mw")
    bist = workloads.get("bist", {}).get("power_mw")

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

for item in failed:
    lines.append(f"FAIL {item}")
lines.append(f"power-targets: {'PASS' if not failed else 'FAIL'}")

report = "\n".join(lines) + "\n"
if args.report:
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(report)
print(report, end="")
sys.exit(1 if failed else 0)
