#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_classes.py    Worst setup slack by path class and period
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "fill_timing.tcl"

# ---- Classes --------------------------------------------------------
# The first class whose endpoint and startpoint patterns match takes a
# path. Crossings are told apart by their clocks before any unit.

CLASSES = [
    ("wake outputs",                 r"^wake\[",                                  None),
    ("resets",                       r"/(RESET_B|SET_B)$",                        None),
    ("resets",                       None,                                        r"^(rst_n|jtag_trst_n)$"),
    ("crossings",                    "CROSSING",                                  None),
    ("clock gate enables",           r"/(GATE|SCE)$",                             None),
    ("wake registers",               r"^u_core\.u_wake\.wake\[\d+\]",             None),
    ("wake logic",                   r"^u_core\.u_wake\.",                      None),
    ("weight and history read",      None,                                        r"^u_core\.u_(wgt\d|hist)\.u_mem/"),
    ("accumulator loop",             None,                                        r"^u_core\.u_acc\d\.u_mem/"),
    ("macro inputs",                 r"^u_core\.u_(wgt\d|hist|acc\d)\.u_mem/",     None),
    ("multipliers",                  r"^u_core\.u_engine\.s4_product",            None),
    ("accumulator loop",             r"^u_core\.u_engine\.(s4_|sum_)",            None),
    ("engine, other stages",         r"^u_core\.u_engine\.",                      None),
    ("activation",                   r"^u_core\.u_activation\.",                  None),
    ("delta encoder and queues",     r"^u_core\.(u_encoder|gen_queue\[\d+\]\.u_queue)\.", None),
    ("sequencer",                    r"^u_core\.u_sequencer\.",                   None),
    ("host registers",               r"^u_core\.(u_host_regs|u_spi)\.",           None),
    ("memory test",                  r"^u_core\.u_mbist\.",                       None),
    ("TAP",                          r"^u_core\.u_tap\.",                         None),
]
CLASS_NAMES = list(dict.fromkeys(name for name, _, _ in CLASSES)) + ["other"]


def classify(endpoint, startpoint, start_clock, end_clock):
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern == "CROSSING":
            if start_clock != "-" and end_clock != "-" and start_clock != end_clock:
                return name
            continue
        if end_pattern and not re.search(end_pattern, endpoint):
            continue
        if start_pattern and not re.search(start_pattern, startpoint):
            continue
        return name
    return "other"


# ---- Timing runs ----------------------------------------------------

def run(work, environment, log):
    env = dict(os.environ, FILL_WORK=str(work), **environment)
    with open(log, "w") as sink:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SCRIPT)],
                                cwd=ROOT, env=env, stdout=sink, stderr=subprocess.STDOUT)
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or "FILL_TIMING" not in text:
        sys.exit(f"path_classes: timing run failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of each path class at each CLK period.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--periods", default="10.0 9.09")
    parser.add_argument("--modes", default="func bist")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--paths", type=int, default=20000, help="paths of each group, one an endpoint")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    if not args.def_file.exists():
        sys.exit(f"path_classes: no {args.def_file}")
    work = args.work.resolve()
    (work / "logs").mkdir(parents=True, exist_ok=True)

    base = work / "extract"
    run(base, {"FILL_STEP": "extract", "FILL_STATE": "nofill", "FILL_DEF": str(args.def_file.resolve())},
        work / "logs" / "extract.log")

    jobs = []
    for period in args.periods.split():
        folder = work / f"period_{period}"
        (folder / "nofill").mkdir(parents=True, exist_ok=True)
        shutil.copyfile(base / "final.odb", folder / "final.odb")
        shutil.copyfile(base / "nofill" / "final.spef", folder / "nofill" / "final.spef")
        for mode in args.modes.split():
            jobs.append((period, mode, folder))

    def timing(job):
        period, mode, folder = job
        run(folder, {"FILL_STEP": "sta", "FILL_STATE": "nofill", "FILL_MODE": mode, "FILL_CORNER": args.corner,
                     "FILL_PATHS": str(args.paths), "CLK_PERIOD": period},
            work / "logs" / f"sta_{period}_{mode}.log")

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        list(pool.map(timing, jobs))

    # Worst slack and count of endpoints under 0.5 ns, by class
    worst = {}
    near = {}
    counted = {}
    for period, mode, folder in jobs:
        table = folder / "nofill" / f"{mode}_{args.corner}.tsv"
        if not table.exists():
            sys.exit(f"path_classes: no table {table}")
        rows = 0
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"path_classes: unread line in {table}: {line}")
            side, slack, endpoint, startpoint, start_clock, end_clock = fields
            if side != "max":
                continue
            rows += 1
            name = classify(endpoint, startpoint, start_clock, end_clock)
            key = (name, period, mode)
            value = float(slack)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, startpoint, endpoint)
            if value < 0.5:
                near[key] = near.get(key, 0) + 1
        if rows == 0:
            sys.exit(f"path_classes: no setup paths in {table}")
        counted[(period, mode)] = rows

    periods = args.periods.split()
    modes = args.modes.split()
    lines = [f"Worst setup slack by class, {args.corner} corner, {args.def_file}",
             "(ns; endpoints under 0.5 ns in brackets; - where the class has no path among the worst "
             f"{args.paths} of each group)", ""]
    header = f"{'class':28s}" + "".join(f"{mode + ' ' + period:>20s}" for period in periods for mode in modes)
    lines.append(header)
    lines.append("-" * len(header))
    for name in CLASS_NAMES:
        cells = []
        for period in periods:
            for mode in modes:
                key = (name, period, mode)
                if key in worst:
                    cells.append(f"{worst[key][0]:8.3f} ({near.get(key, 0):5d})")
                else:
                    cells.append("-")
        if any(cell != "-" for cell in cells):
            lines.append(f"{name:28s}" + "".join(f"{cell:>20s}" for cell in cells))
    lines.append("")
    lines.append("Worst path of each class at the last period")
    for name in CLASS_NAMES:
        for mode in modes[:1]:
            key = (name, periods[-1], mode)
            if key in worst:
                value, startpoint, endpoint = worst[key]
                lines.append(f"  {name:28s} {value:8.3f}  {startpoint} -> {endpoint}")
    for (period, mode), rows in sorted(counted.items()):
        lines.append(f"paths read, {mode} at {period} ns: {rows}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
