#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_points.py    Changed registers of an ECO, by eqcheck
# ------------------------------------------------------------------
"""Usage: eco_points.py OLD_NETLIST NEW_NETLIST WORK_DIR THREADS OUTPUT

Compares the synthesis of the frozen RTL with that of the patched RTL,
register by register, and writes the points whose logic changed: one
line per register data pin, clock-gate enable, output port or new
register. eqcheck pairs registers one to one only when both netlists
hold the same set, so each register that only the new netlist has is
added to a copy of the old one, with its data pin tied low and its
clock and reset taken from the same driver there. Its data pin is then
a differing point like any other.
"""

import json
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LIBS = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = ("Q", "Q_N", "GCLK", "X", "Y", "p2c", "c2p")


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = {name: net.strip() for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        found[match.group(2)] = (match.group(1), pins)
    return found


def drivers(cells):
    found = {}
    for name, (_, pins) in cells.items():
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                found[pins[pin]] = (name, pin)
    return found


def pad_old_netlist(old_text, new_text):
    """Adds the new registers to the old netlist, data tied low."""
    old_cells = instances(old_text)
    new_cells = instances(new_text)
    new_drivers = drivers(new_cells)
    added = []
    lines = []
    for name, (master, pins) in sorted(new_cells.items()):
        if "CLK" not in pins or name in old_cells:
            continue
        connections = []
        for pin, net in pins.items():
            if pin in ("Q", "Q_N"):
                connections.append(f".{pin}(eco_unread_{len(added)}_{pin})")
            elif pin == "D":
                connections.append(".D(1'b0)")
            else:
                driver = new_drivers.get(net)
                if driver is None or driver[0] not in old_cells:
                    raise SystemExit(f"eco_points: {name} pin {pin}: no driver of {net} in the old netlist")
                old_net = old_cells[driver[0]][1].get(driver[1])
                if not old_net:
                    raise SystemExit(f"eco_points: {driver[0]} has no net on {driver[1]} in the old netlist")
                connections.append(f".{pin}({old_net})")
        lines.append(f"  {master} {name} ({', '.join(connections)});\n")
        added.append(name)
    removed = [name for name, (_, pins) in old_cells.items() if "CLK" in pins and name not in new_cells]
    if removed:
        raise SystemExit(f"eco_points: registers removed by the patch are not handled: {removed[:5]}")
    end = old_text.rindex("endmodule")
    return old_text[:end] + "".join(lines) + old_text[end:], added


def main():
    old_netlist, new_netlist, work, threads, output = sys.argv[1:6]
    work = os.path.realpath(work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    with open(old_netlist) as source:
        old_text = source.read()
    with open(new_netlist) as source:
        new_text = source.read()
    padded, added = pad_old_netlist(old_text, new_text)
    with open(os.path.join(inputs, "old.v"), "w") as target:
        target.write(padded)
    shutil.copy(new_netlist, os.path.join(inputs, "new.v"))

    libs = ", ".join(f"'{lib}'" for lib in LIBS)
    job = f"""input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: kws_chip
verilog_design2_top: kws_chip
liberty_files: [{libs}]
registers: paired
clock: ['clk', 'spi_sck', 'jtag_tck']
control_rule: off
logic_that_cancels: allow
three_state: logic
search: points
max_reported_differences: 500
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 1200
threads: {int(threads)}
"""
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)

    # The patch changes the logic, so eqcheck ends with exit 1, or with
    # exit 2 after the sweep of points (search: points). Either is
    # taken only when every point was decided: none undecided, open or
    # without a partner.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    with open(os.path.join(work, "report.json")) as source:
        report = json.load(source)
    if result.returncode not in (1, 2):
        raise SystemExit(f"eco_points: eqcheck exit {result.returncode} ({report.get('verdict')})")
    diagnosis = report.get("diagnosis") or {}
    for key in ("undecided", "open", "unmatched"):
        if diagnosis.get(key):
            raise SystemExit(f"eco_points: points {key}: {diagnosis[key]}")
    points = set()
    for item in report["comparison"]["differences"] + diagnosis.get("failing", []):
        name = item.get("candidate") or item.get("golden")
        if name:
            points.add(name)
    if report["comparison"].get("differences_truncated"):
        raise SystemExit("eco_points: the list of differences was cut short")
    if not points:
        raise SystemExit("eco_points: eqcheck found no differing point")

    with open(output, "w") as target:
        target.write("# Changed points of the patched RTL, from eco_points.py (generated)\n")
        for name in sorted(points):
            target.write(f"point {name}\n")
        for name in added:
            target.write(f"new {name}\n")
    print(f"eco_points: {len(points)} changed points, {len(added)} new registers")


if __name__ == "__main__":
    main()
