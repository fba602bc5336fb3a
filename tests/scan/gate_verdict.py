#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_verdict.py    Verdict of one gate-level bench run from its log
# ------------------------------------------------------------------

# A run passes only on the bench's own pass line: "BENCH PASS" as its
# last bench line, no "BENCH FAIL", no error, and an exit status of 0.
# A missing line, a crash or a time-out fails.
#
#   --bist-limit N     the log must hold "FIGURE bist_cycles C" with C < N
#   --fault "ARGS"     the fault bench's plusargs: each of its three tests
#                      must report FAIL of exactly the named macro (or of
#                      none, where it is left out) and the lower of the
#                      two stuck words as its first failing address

import argparse
import re
import sys
from pathlib import Path

MACROS = ["u_wgt0", "u_wgt1", "u_wgt2", "u_wgt3", "u_hist",
          "u_acc0", "u_acc1", "u_acc2", "u_acc3", "u_acc4", "u_acc5"]

parser = argparse.ArgumentParser(description="Judge a gate-level bench log.")
parser.add_argument("log", type=Path)
parser.add_argument("--status", type=int, required=True, help="exit status of the run (124: time-out)")
parser.add_argument("--name", required=True)
parser.add_argument("--bist-limit", type=int)
parser.add_argument("--fault")
args = parser.parse_args()

problems = []
text = args.log.read_text(errors="replace") if args.log.exists() else ""
lines = text.splitlines()
if args.status == 124:
    problems.append("time-out")
elif args.status != 0:
    problems.append(f"exit status {args.status}")
bench_lines = [line for line in lines if line.startswith("BENCH ")]
if not bench_lines:
    problems.append("no BENCH line")
elif bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in bench_lines:
    problems.append(bench_lines[-1])
errors = [line for line in lines if re.search(r"%Error|\$error|Assertion failed|watchdog", line)]
if errors:
    problems.append(f"{len(errors)} error lines, first: {errors[0][:100]}")
summary = next((line for line in lines if re.match(r"\d+ checks, \d+ failed", line)), None)
if summary is None:
    problems.append("no check summary")

figures = []
if args.bist_limit is not None:
    found = re.findall(r"^FIGURE bist_cycles (\d+)$", text, re.M)
    if not found:
        problems.append("no FIGURE bist_cycles")
    for value in found:
        figures.append(f"bist_cycles {value}")
        if int(value) >= args.bist_limit:
            problems.append(f"bist_cycles {value} not under {args.bist_limit}")

if args.fault is not None:
    plusargs = dict(re.findall(r"\+(\w+)=(\S+)", args.fault))
    macro = plusargs["sram_fault"]
    address = int(plusargs["sram_fault_address"])
    second = int(plusargs.get("sram_fault_second_address", address))
    first_failing = min(address, second)
    index = MACROS.index(macro)
    expected = {"all macros": 1 << index, "without the broken macro": 0, "broken macro alone": 1 << index}
    for what, bits in expected.items():
        found = re.search(rf"^{what}: DONE (\S+), RUNNING (\S+), FAIL ([01xXzZ]+) after", text, re.M)
        if not found:
            problems.append(f"no report of the test '{what}'")
            continue
        if found.group(1) != "1" or found.group(2) != "0" or found.group(3) != f"{bits:011b}":
            problems.append(f"'{what}' reported DONE {found.group(1)} RUNNING {found.group(2)} "
                            f"FAIL {found.group(3)}, expected 1 0 {bits:011b}")
        reported = re.findall(rf"^{what}: FAIL of (\w+), first failing address (\d+)$", text, re.M)
        wanted = [(macro, str(first_failing))] if bits else []
        if reported != wanted:
            problems.append(f"'{what}' reported {reported or 'no failing macro'}, expected {wanted or 'none'}")
        elif bits:
            figures.append(f"{what}: FAIL {found.group(3)} ({macro}), first failing address {first_failing}")
        else:
            figures.append(f"{what}: FAIL {found.group(3)}")

verdict = "FAIL" if problems else "PASS"
print(f"gatesim {args.name}: {verdict}" + (f" ({summary})" if summary else ""))
for figure in figures:
    print(f"  {figure}")
for problem in problems:
    print(f"  {problem}")
sys.exit(1 if problems else 0)
