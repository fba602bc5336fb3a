#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_run.py    Runs the fill timing: shapes, extraction, timing, table
# ------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW = ROOT / "flow"

parser = argparse.ArgumentParser(description="Fill in timing, from GDS to before-and-after table.")
parser.add_argument("--gds", type=Path, default=Path("build/flow/kws_chip.gds"))
parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/flow/final.def"))
parser.add_argument("--work", type=Path, default=Path("build/fill_timing"))
parser.add_argument("--modes", default="func bist shift capture")
parser.add_argument("--corners", default="slow fast")
parser.add_argument("--threads", type=int, default=4, help="openroad sessions at a time, one thread each")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--setup-limit", type=float, default=0.0)
parser.add_argument("--hold-limit", type=float, default=0.0)
parser.add_argument("--grow", type=float, default=0.0, help="grow each fill box (um); negative test only")
parser.add_argument("--report-name", default="fill_timing.rpt")
parser.add_argument("--reuse", action="store_true", help="keep results newer than their inputs")
parser.add_argument("--open-endpoints", default="", help="setup endpoints judged apart (fill_compare.py)")
args = parser.parse_args()

started = time.time()
logs = args.work / "logs"
logs.mkdir(parents=True, exist_ok=True)
for path in (args.gds, args.def_file):
    if not path.exists():
        sys.exit(f"fill_run: no {path}")

inputs = [args.gds, args.def_file, FLOW / "fill_timing.tcl", FLOW / "fill_shapes.py"]
newest_input = max(path.stat().st_mtime for path in inputs)


def fresh(*paths):
    return args.reuse and all(path.exists() and path.stat().st_mtime > newest_input for path in paths)


def log(message):
    print(f"[{time.time() - started:6.0f} s] {message}", flush=True)


def openroad(name, environment):
    """One openroad session of fill_timing.tcl; returns (name, ok)"""
    env = dict(os.environ, FILL_WORK=str(args.work), FILL_DEF=str(args.def_file), **environment)
    log_file = logs / f"{name}.log"
    with open(log_file, "w") as sink:
        result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 str(FLOW / "fill_timing.tcl")], cwd=ROOT, env=env,
                                stdout=sink, stderr=subprocess.STDOUT)
    text = log_file.read_text(errors="replace")
    ok = result.returncode == 0 and "FILL_TIMING" in text and "\nError" not in text
    if not ok:
        print(f"fill_run: {name} failed ({log_file}):\n" + "\n".join(text.splitlines()[-15:]), flush=True)
    return name, ok


def run_all(jobs):
    failed = []
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for name, ok in pool.map(lambda job: openroad(*job), jobs):
            if not ok:
                failed.append(name)
            else:
                log(f"{name} done")
    if failed:
        sys.exit(f"fill_run: {len(failed)} sessions failed: {' '.join(failed)}")


# ---- 1. Fill shapes -----------------------------------------------------

shapes = args.work / "fill_shapes.txt"
if not fresh(shapes):
    command = [sys.executable, str(FLOW / "fill_shapes.py"), str(args.gds), "--def", str(args.def_file),
               "--output", str(shapes), "--grow", str(args.grow)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (logs / "fill_shapes.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"fill_run: fill_shapes.py failed\n{result.stdout}{result.stderr}")
    for line in result.stdout.strip().splitlines():
        if line.startswith("WARNING"):
            print(line, flush=True)
    log(result.stdout.strip().splitlines()[-1])

# ---- 2. Extraction ------------------------------------------------------

jobs = []
for state in ("nofill", "fill"):
    spef = args.work / state / "final.spef"
    if not fresh(spef) or (state == "fill" and not spef.stat().st_mtime > shapes.stat().st_mtime):
        jobs.append((f"extract_{state}", {"FILL_STEP": "extract", "FILL_STATE": state}))
run_all(jobs)

# ---- 3. Timing ----------------------------------------------------------

jobs = []
for state in ("nofill", "fill"):
    spef = args.work / state / "final.spef"
    for mode in args.modes.split():
        for corner in args.corners.split():
            table = args.work / state / f"{mode}_{corner}.tsv"
            if fresh(table) and table.stat().st_mtime > spef.stat().st_mtime:
                continue
            jobs.append((f"sta_{state}_{mode}_{corner}",
                         {"FILL_STEP": "sta", "FILL_STATE": state, "FILL_MODE": mode, "FILL_CORNER": corner}))
run_all(jobs)

# ---- 4. Table and limits ------------------------------------------------

command = [sys.executable, str(FLOW / "fill_compare.py"), "--work", str(args.work), "--def", str(args.def_file),
           "--modes", args.modes, "--corners", args.corners,
           "--setup-limit", str(args.setup_limit), "--hold-limit", str(args.hold_limit),
           "--open-endpoints", args.open_endpoints,
           "--report", str(args.work / args.report_name)]
sys.exit(subprocess.run(command, cwd=ROOT).returncode)
