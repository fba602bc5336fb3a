#!/usr/bin/env python3
# ------------------------------------------------------------------
# write_edges.py    Clk edges of wake falls after WAKE writes
# ------------------------------------------------------------------

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

# The bench times its writes from their start: chip select leads by
# 40 ns and the data byte ends 39 SCK periods of 40 ns later.
BENCH_BYTE_END_NS = 40.0 + 39 * 40.0

OUTCOMES = (4, 5)
TOLERANCE_NS = 0.002

RULE = re.compile(r"^WRITE EDGE RULE (.+)$")
WRITE = re.compile(r"^WRITE EDGE write (\d+) end_ns ([0-9.]+) data ([0-9a-f]{2}) pin ([01xz]) "
                   r"edge1_ns ([0-9.]+) fall (?:(\d+) fall_ns ([0-9.]+)|(none)|(reset))$")
SUMMARY = re.compile(r"^WRITE EDGE SUMMARY writes (\d+) edge4 (\d+) edge5 (\d+) other (\d+) none (\d+) "
                     r"reset (\d+) longer (\d+)$")
BENCH_TIMED = re.compile(r"^(sweep|missed sweeps): pin rises \d+ ns after the commit, "
                         r"falls (\d+) ns after the start of a write of WAKE$")
BENCH_ERROR = re.compile(r"\bat [0-9.]+ ns: (.+)$")

parser = argparse.ArgumentParser(description="Count the clk edge of each wake[0] fall after a one-byte write of WAKE.")
parser.add_argument("--simulator", required=True, help="simulator command, bench top included")
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--periods", type=str.split, required=True, help="clk periods in ns, as one word")
parser.add_argument("--design", type=Path, help="design description whose bench runs are taken")
parser.add_argument("--runs", type=str.split, help="bench runs (+test=NAME) as one word, instead of the design's")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
parser.add_argument("files", nargs="+", help="sources, the probe last")
args = parser.parse_args()

failures = []
findings = []


def fail(message):
    failures.append(message)
    print(f"write edges: FAIL: {message}", flush=True)


# ---- Runs and sources -------------------------------------------------

if args.runs:
    runs = args.runs
elif args.design:
    bench = json.loads(args.design.read_text())["bench"]
    runs = [p.split("=", 1)[1] for p in bench["plusargs"] if p.startswith("+test=")]
else:
    sys.exit("write edges: FAIL: neither --runs nor --design names the runs")

missing = [name for name in args.files if not Path(name).is_file()]
if missing:
    sys.exit(f"write edges: FAIL: missing sources: {' '.join(missing)}")

args.work.mkdir(parents=True, exist_ok=True)
file_list = args.work / "files.f"
file_list.write_text("".join(f"{name}\n" for name in args.files))


# ---- One run ------------------------------------------------------------

def run_bench(run, period):
    log = args.work / f"p{period}" / f"{run}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.simulator) + ["-f", str(file_list), f"+test={run}", f"+period_ns={period}"]
    print(f"write edges: {run} at {period} ns", flush=True)
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except FileNotFoundError as error:
        sys.exit(f"write edges: FAIL: the simulator cannot be started: {error}")
    except subprocess.TimeoutExpired:
        fail(f"{run} at {period} ns: no end after {args.timeout} s ({log})")
        return None
    return status, log.read_text(errors="replace").splitlines(), log


def parse_log(run, period, status, lines, log):
    where = f"{run} at {period} ns"
    result = {"rules": [], "writes": [], "summary": None, "timed": [], "errors": []}
    pending_timed = None

    for line in lines:
        if line.startswith("WRITE EDGE"):
            match = RULE.match(line)
            if match:
                result["rules"].append(match.group(1))
                continue
            match = SUMMARY.match(line)
            if match:
                if result["summary"] is not None:
                    fail(f"{where}: a second summary line")
                result["summary"] = [int(value) for value in match.groups()]
                continue
            match = WRITE.match(line)
            if not match:
                fail(f"{where}: unparsed line: {line}")
                pending_timed = None
                continue
            if match.group(6) is not None:
                fall = int(match.group(6))
            else:
                fall = match.group(8) or match.group(9)
            write = {"run": run, "number": int(match.group(1)), "end_ns": float(match.group(2)),
                     "data": match.group(3), "pin": match.group(4), "edge1_ns": float(match.group(5)),
                     "fall": fall, "fall_ns": float(match.group(7)) if match.group(7) else None,
                     "timed": None}
            if pending_timed is not None:
                write["timed"] = pending_timed
                result["timed"].append(write)
                pending_timed = None
            result["writes"].append(write)
            continue

        match = BENCH_TIMED.match(line)
        if match:
            pending_timed = (match.group(1), int(match.group(2)))
            continue
        match = BENCH_ERROR.search(line)
        if match:
            result["errors"].append(match.group(1))

    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(f"{where}: the bench failed (exit {status}, {log})")
    if pending_timed is not None:
        fail(f"{where}: no probe line follows the bench's timed write")
    if len(result["rules"]) != 3:
        fail(f"{where}: {len(result['rules'])} rule lines, 3 expected")
    if result["summary"] is None:
        fail(f"{where}: no summary line")
    else:
        tally = count(result["writes"])
        if result["summary"][:6] != tally:
            fail(f"{where}: summary {result['summary'][:6]} against the lines {tally}")
    return result


def count(writes):
    falls = [w["fall"] for w in writes]
    return [len(writes), falls.count(4), falls.count(5),
            sum(1 for f in falls if isinstance(f, int) and f not in OUTCOMES),
            falls.count("none"), falls.count("reset")]


# A fall on edge N lies between edge N and edge N + 1, as the edge times
# follow from edge 1 and the period.
def check_write(write, period, where):
    step = float(period)
    if not 0.0 < write["edge1_ns"] <= step + TOLERANCE_NS:
        fail(f"{where} write {write['number']}: edge 1 {write['edge1_ns']:.3f} ns after the byte end, "
             f"not within one period")
    if not isinstance(write["fall"], int):
        return
    edge = write["fall"]
    start = 0.0 if edge == 0 else write["edge1_ns"] + (edge - 1) * step
    end = write["edge1_ns"] + edge * step
    if not start - TOLERANCE_NS <= write["fall_ns"] < end - TOLERANCE_NS:
        fail(f"{where} write {write['number']}: fall {write['fall_ns']:.3f} ns after the byte end "
             f"is not on edge {edge}")


# ---- Runs at each period ---------------------------------------------------

results = {}
for period in args.periods:
    for run in runs:
        outcome = run_bench(run, period)
        if outcome is None:
            continue
        result = parse_log(run, period, *outcome)
        for write in result["writes"]:
            check_write(write, period, f"{run} at {period} ns")
        for write in result["timed"]:
            name, after_start = write["timed"]
            if write["fall_ns"] is None or abs(after_start - BENCH_BYTE_END_NS - write["fall_ns"]) > 0.5:
                fail(f"{run} at {period} ns: the bench's {name} fall, {after_start} ns after the write's start, "
                     f"does not match the probe's write {write['number']}")
        results[(period, run)] = result


# ---- Report ------------------------------------------------------------

def row(cells, widths):
    return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()


lines = ["Wake[0] fall after a one-byte write of WAKE", ""]
rules = next((r["rules"] for r in results.values() if r["rules"]), [])
lines += ["Counting:"] + [f"  {rule}" for rule in rules] + [""]

# Kept: no fall although bit 0 was written with 1 and the pin was high at
# the byte end. A byte end on a clk edge shows as edge 1 one full period
# after it.
def kept(write):
    return write["fall"] == "none" and int(write["data"], 16) & 1 and write["pin"] == "1"


widths = [8, 10, 7, 7, 7, 6, 8, 5, 6, 12, 18]
lines.append(row(["Period", "Run", "Writes", "Edge 4", "Edge 5", "Other", "No fall", "Kept", "Reset",
                  "End on edge", "Edge 1 after (ns)"], widths))
for period in args.periods:
    total = [0] * 8
    spread = []
    for run in runs:
        result = results.get((period, run))
        if result is None:
            lines.append(row([f"{period} ns", run, "no result"], widths))
            continue
        offsets = [w["edge1_ns"] for w in result["writes"]]
        tally = count(result["writes"])
        tally.insert(5, sum(1 for w in result["writes"] if kept(w)))
        tally.append(sum(1 for o in offsets if abs(o - float(period)) < TOLERANCE_NS))
        total = [a + b for a, b in zip(total, tally)]
        spread += offsets
        span = f"{min(offsets):.3f} to {max(offsets):.3f}" if offsets else "-"
        lines.append(row([f"{period} ns", run] + tally + [span], widths))
    span = f"{min(spread):.3f} to {max(spread):.3f}" if spread else "-"
    lines.append(row([f"{period} ns", "all"] + total + [span], widths))

    falls = total[1] + total[2] + total[3]
    if falls == 0:
        fail(f"no write counted at {period} ns")
    outside = {}
    for run in runs:
        for write in results[(period, run)]["writes"] if (period, run) in results else []:
            if isinstance(write["fall"], int) and write["fall"] not in OUTCOMES:
                outside.setdefault(write["fall"], []).append(write)
    for edge, writes in sorted(outside.items()):
        examples = ", ".join(f"{w['run']} write {w['number']} {w['fall_ns']:.3f} ns" for w in writes[:3])
        fail(f"outcome edge {edge} counted {len(writes)} times at {period} ns, outside edges 4 and 5 "
             f"(fall after the byte end: {examples})")
    for edge, seen in zip(OUTCOMES, total[1:3]):
        if falls and seen == 0:
            findings.append(f"outcome {edge} never seen at {period} ns")
lines.append("")

lines.append("Writes that the bench times itself:")
widths = [8, 10, 14, 18, 6, 20]
lines.append(row(["Period", "Run", "Byte end (ns)", "Edge 1 after (ns)", "Edge", "Fall after end (ns)"], widths))
for (period, run), result in results.items():
    for write in result["timed"]:
        fall_ns = f"{write['fall_ns']:.3f}" if write["fall_ns"] is not None else "-"
        lines.append(row([f"{period} ns", run, f"{write['end_ns']:.3f}", f"{write['edge1_ns']:.3f}",
                          write["fall"], fall_ns], widths))
lines.append("")

errors = [(period, run, message) for (period, run), result in results.items() for message in result["errors"]]
if errors:
    lines.append("Bench errors:")
    lines += [f"  {run} at {period} ns: {message}" for period, run, message in errors]
    lines.append("")

if findings:
    lines.append("Findings:")
    lines += [f"  {finding}" for finding in findings]
    lines.append("")

if failures:
    lines.append("Failures:")
    lines += [f"  {failure}" for failure in failures]
    lines.append("")
    lines.append(f"write edges: FAIL ({len(failures)} failures)")
else:
    lines.append(f"write edges: PASS, every fall on edge 4 or 5 at {' and '.join(args.periods)} ns")

report = "\n".join(lines) + "\n"
(args.work / "report.txt").write_text(report)
print()
print(report, end="")
sys.exit(1 if failures else 0)
