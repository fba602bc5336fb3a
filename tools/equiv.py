#!/usr/bin/env python3
# ------------------------------------------------------------------
# equiv.py    Netlist against RTL with eqcheck
# ------------------------------------------------------------------
"""Usage: equiv.py NETLIST STAGES_DIR WORK_DIR THREADS RTL_FILES..."""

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

# Cells with a layout and no function: bond pads, I/O fillers, corners,
# and the standard-cell fillers.
PHYSICAL = r"(bondpad_70x70|sg13g2_Filler\w*|sg13g2_Corner|sg13g2_fill_\d+|sg13g2_decap_\d+)"


def input_pads_as_wires(text):
    """eqcheck holds a constant at a port but not through the input pad
    behind it, so each input pad becomes the wire that it is."""
    pattern = re.compile(r"^\s*sg13g2_IOPadIn\s+(\\?\S+)\s*\((.*?)\);\s*$", re.M | re.S)

    def wire(match):
        pins = {name: net.strip() for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
        if not pins.get("p2c"):
            return ""
        return f"  assign {pins['p2c']} = {pins['pad']};\n"

    text, count = pattern.subn(wire, text)
    if count != 19:
        raise SystemExit(f"equiv: {count} input pads found, 19 expected")
    return text


def strip_scan_outputs(text):
    """Take scan_out off the ports, with the pads that drive it."""
    header = re.search(r"module kws_chip\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    ports = [p for p in ports if p != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"output\s*\[7:0\]\s*scan_out\s*;", "wire [7:0] scan_out;", text, count=1)
    if count != 1:
        raise SystemExit("equiv: no scan_out port in the netlist")
    text, pads = re.subn(r"^\s*sg13g2_IOPadOut4mA\s+u_pad_scan_out_\d+\s*\([^;]*?\);\s*$", "", text,
                         flags=re.M | re.S)
    if pads != 8:
        raise SystemExit(f"equiv: {pads} scan_out pads found, 8 expected")
    text = re.sub(rf"^\s*{PHYSICAL}\s+\S+\s*\([^;]*?\);\s*$", "", text, flags=re.M | re.S)
    return text


def main():
    netlist, stages, work, threads = sys.argv[1:5]
    rtl = [os.path.abspath(f) for f in sys.argv[5:]]

    # eqcheck refuses links and inputs in its working folder
    work = os.path.realpath(work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Reference from the RTL
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", "kws_chip", "--three-state", "--remove-port", "scan_out",
               "--findings", os.path.join(work, "findings.txt"), "-o", reference]
    for name in os.environ.get("EQUIV_DEFINES", "").split():
        command += ["-D", name]
    for lib in LIBS:
        command += ["--lib", lib]
    subprocess.run(command + rtl, check=True, stdout=subprocess.DEVNULL)
    with open(reference) as source:
        text = input_pads_as_wires(source.read())
    with open(reference, "w") as target:
        target.write(text)

    # Synthesis stages guide the search; nothing in them is believed
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    with open(netlist) as source:
        text = input_pads_as_wires(strip_scan_outputs(source.read()))
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    # Findings of x and undriven nets ask for dont_care
    job = {
        "input_paths": [[reference, reference + ".boxes"],
                        [os.path.join(inputs, "net.v"), reference + ".boxes"]],
        "verilog_design1_top": "kws_chip",
        "verilog_design2_top": "kws_chip",
        "liberty_files": LIBS,
        "mode": "replace",
        "golden_x": "dont_care",
        "coarse_cells": "true",
        "three_state": "logic",
        "clock": ["clk", "spi_sck", "jtag_tck"],
        "control_rule": "off",
        "constants": {"scan_en": 0},
        "hints": [os.path.join(inputs, "stages")],
        "log_file": "eqcheck.log",
        "budget_wall_s": 1500,
        "threads": int(threads),
    }
    with open(os.path.join(work, "job.yaml"), "w") as target:
        for key, value in job.items():
            if key == "hints":
                target.write(f"hints: ['{os.path.relpath(value[0], work)}']\n")
            elif key == "input_paths":
                target.write("input_paths:\n")
                for pair in value:
                    target.write("  - [" + ", ".join(f"'{os.path.relpath(p, work)}'" for p in pair) + "]\n")
            elif isinstance(value, list):
                target.write(f"{key}: [" + ", ".join(f"'{v}'" for v in value) + "]\n")
            elif isinstance(value, dict):
                target.write(f"{key}: {{" + ", ".join(f"{k}: {v}" for k, v in value.items()) + "}\n")
            else:
                target.write(f"{key}: {value}\n")

    # Only exit 0 is a proof; 2 is no answer and fails too
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    with open(os.path.join(work, "verdict.txt"), "w") as target:
        target.write(json.dumps({"netlist": netlist, "exit": result.returncode}) + "\n")
    print(f"equiv: {netlist}: eqcheck exit {result.returncode}")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
