#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_grade.py    A grade's design description against the chip's
# ------------------------------------------------------------------

import argparse
import copy
import json
import sys

parser = argparse.ArgumentParser(description="The grade's description equals the chip's but for the clk period.")
parser.add_argument("base", help="design description of the chip")
parser.add_argument("grade", help="design description of the grade")
parser.add_argument("--clock", default="clk")
parser.add_argument("--period", type=float, required=True, help="clk period of the grade, ns")
args = parser.parse_args()


def clock_entry(design, name, path):
    entries = [entry for entry in design.get("clocks") or [] if entry.get("port") == name]
    if len(entries) != 1:
        sys.exit(f"FAIL  {path}: {len(entries)} entries for clock {name}, not one")
    return entries[0]


try:
    base = json.load(open(args.base))
    grade = json.load(open(args.grade))
except (OSError, ValueError) as error:
    sys.exit(f"FAIL  cannot read the descriptions: {error}")

failures = []
grade_clock = clock_entry(grade, args.clock, args.grade)
for key in ("period_ns", "target_ns"):
    if abs(float(grade_clock.get(key, 0.0)) - args.period) > 1e-9:
        failures.append(f"{args.grade}: {args.clock} {key} is {grade_clock.get(key)}, not {args.period}")

# Everything else must be the chip's own
expected = copy.deepcopy(base)
expected_clock = clock_entry(expected, args.clock, args.base)
expected_clock["period_ns"] = grade_clock.get("period_ns")
expected_clock["target_ns"] = grade_clock.get("target_ns")
for key in sorted(set(expected) | set(grade)):
    if expected.get(key) != grade.get(key):
        failures.append(f"{args.grade}: {key} differs from {args.base}")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"PASS  {args.grade} is {args.base} with {args.clock} at {args.period} ns")
