#!/usr/bin/env python3
# ------------------------------------------------------------------
# activity.py    Switching activity of a chip netlist by workload
# ------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

parser = argparse.ArgumentParser(description="Run one workload on a chip netlist and write its VCD.")
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--mode", required=True, choices=["dense", "bist", "shift", "idle", "frame"])
parser.add_argument("--vcd", required=True, type=Path)
parser.add_argument("--work", default=ROOT / "build/power/sim", type=Path)
parser.add_argument("--threads", default=4, type=int)
parser.add_argument("--timeout", default=1800, type=int, help="seconds for the run, not the build")
parser.add_argument("--simulator", metavar="COMMAND",
                    help="command that compiles and runs the sources appended to it ({include}: SRAM model "
                         "folder); Verilator without it")
parser.add_argument("plusargs", nargs="*", help="more plusargs for the bench, such as +window_ns=10000")
args = parser.parse_args()

pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
stdcell_lib = pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_models = pdk / "sg13g2_sram/verilog"
sequential_models = ROOT / "tests/scan/scan_cells.v"
args.work.mkdir(parents=True, exist_ok=True)

# ==================================================================
# Cell models
# ==================================================================

# Combinational cells come from the Liberty functions. Flops, latches
# and clock gates take the zero-delay models of the scan tests, since
# read_liberty gives them no behaviour.
logic_cells = args.work / "logic_cells.v"
if not logic_cells.exists() or logic_cells.stat().st_mtime < sequential_models.stat().st_mtime:
    raw = args.work / "liberty_cells.v"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_liberty -ignore_miss_func -ignore_miss_dir {stdcell_lib}; write_verilog -noattr {raw}"],
                   check=True)
    sequential = set(re.findall(r"^module\s+(\w+)", sequential_models.read_text(), re.M))
    modules = re.split(r"(?=^module\s)", raw.read_text(), flags=re.M)
    kept = [module for module in modules
            if module.startswith("module") and re.match(r"module\s+(\w+)", module).group(1) not in sequential]
    logic_cells.write_text("`timescale 1ns/1ps\n" + "".join(kept))

# ==================================================================
# Build
# ==================================================================

# Fill and decap cells have no pins in the netlist and switch nothing;
# left in, they only lengthen the build.
netlist_text = args.netlist.read_text()
netlist = args.work / "netlist.v"
kept_text = re.sub(r"^\s*sg13g2_(fill|decap)_\d+\s+\S+\s*\(\s*\);\n", "", netlist_text, flags=re.M)
if not netlist.exists() or netlist.read_text() != kept_text:
    netlist.write_text(kept_text)
macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
sources = [HERE / "power_tb.sv", netlist, sequential_models, logic_cells, HERE / "pad_cells.v"]
sources += [sram_models / f"{macro}.v" for macro in macros]
sources += [sram_models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            sram_models / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The memory arrays inside the macro models stay out of the trace; the
# macros' pins are traced.
config = args.work / "trace.vlt"
config.write_text("`verilator_config\n"
                  + "".join(f'tracing_off -file "{path}"\n' for path in sources[-2:]))

digest = hashlib.sha256()
for source in sources + [config]:
    digest.update(str(source).encode())
    digest.update(Path(source).read_bytes())
build = args.work / ("obj_" + digest.hexdigest()[:12])
binary = build / "power_tb"
if not binary.exists() and not args.simulator:
    started = time.time()
    # Verilator's SAIF counts from time zero whatever the dump's start,
    # so the window is a VCD. -O0 avoids an internal error of the trace
    # build on the host's tasks, and the C++ is compiled without
    # optimisation, which builds several times faster.
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-j", str(args.threads), "--top-module", "power_tb", "-I" + str(sram_models),
               "--Mdir", str(build), "-o", "power_tb", str(config)] + [str(source) for source in sources]
    with open(args.work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not binary.exists():
        sys.exit(f"activity: build failed, see {args.work / 'build.log'}")
    print(f"activity: built {binary} in {time.time() - started:.0f} s")

# ==================================================================
# Run
# ==================================================================

args.vcd.parent.mkdir(parents=True, exist_ok=True)
if args.vcd.exists():
    args.vcd.unlink()
log_path = args.vcd.with_suffix(".log")
if args.simulator:
    command = ([word.replace("{include}", str(sram_models)) for word in shlex.split(args.simulator)]
               + [str(source) for source in sources]
               + [f"+mode={args.mode}", f"+activity={args.vcd.resolve()}"] + args.plusargs)
else:
    command = [str(binary), f"+mode={args.mode}", f"+activity={args.vcd.resolve()}",
               "+verilator+rand+reset+2", "+verilator+seed+1"] + args.plusargs
started = time.time()
try:
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    sys.exit(f"activity: {args.mode} ran over {args.timeout} s, see {log_path}")
text = log_path.read_text()
if result.returncode != 0 or "POWER DONE" not in text or "POWER FAIL" in text or not args.vcd.exists():
    sys.exit(f"activity: {args.mode} failed, see {log_path}")
for line in text.splitlines():
    if line.startswith(("clk period", "window", "memory test", "frames done", "out of reset", "frame", "idle")):
        print(f"activity: {args.mode}: {line}")


# ==================================================================
# Identifier codes
# ==================================================================

# The timing tool's VCD reader takes every word that starts with '#' for
# a time stamp, so a vector or real value whose identifier code starts
# with '#' stops it (stoll). Such codes are given new ones, longer than
# any code that the simulator wrote, so that none can clash.
def rename_hash_codes(path):
    codes = {}
    longest = 0
    with open(path) as source:
        for line in source:
            if line.startswith("$var"):
                code = line.split()[3]
                longest = max(longest, len(code))
                if code.startswith("#"):
                    codes[code] = None
            elif line.startswith("$enddefinitions"):
                break
    if not codes:
        return 0
    for index, code in enumerate(sorted(codes)):
        codes[code] = "~" * (longest + 1) + str(index)
    renamed = path.with_suffix(".renamed")
    in_header = True
    with open(path) as source, open(renamed, "w") as target:
        for line in source:
            if in_header:
                if line.startswith("$var"):
                    fields = line.split(" ")
                    fields[3] = codes.get(fields[3], fields[3])
                    line = " ".join(fields)
                elif line.startswith("$enddefinitions"):
                    in_header = False
            elif line[0] in "bBrR":
                value, _, code = line.rstrip("\n").rpartition(" ")
                if code in codes:
                    line = f"{value} {codes[code]}\n"
            elif line[0] in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in codes:
                    line = f"{line[0]}{codes[code]}\n"
            target.write(line)
    renamed.replace(path)
    return len(codes)


renamed = rename_hash_codes(args.vcd)
print(f"activity: {args.mode} wrote {args.vcd} in {time.time() - started:.0f} s"
      + (f", {renamed} identifier codes that start with '#' renamed" if renamed else ""))
