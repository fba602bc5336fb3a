#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py    Shift simulation through every scan chain
# ------------------------------------------------------------------

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from gate_models import strip_physical  # noqa: E402
PERIOD = 40

parser = argparse.ArgumentParser(description="Shift a random or a flush pattern through the scan chains of a netlist.")
parser.add_argument("--netlist", default=ROOT / "build/flow/kws_chip_scan.v", type=Path)
parser.add_argument("--chains", default=ROOT / "build/flow/scan_chains.txt", type=Path)
parser.add_argument("--work", default=ROOT / "build/dft/scan_shift", type=Path)
parser.add_argument("--top", default="kws_chip")
parser.add_argument("--seed", default=1, type=int)
parser.add_argument("--pattern", default="random", choices=["random", "flush"],
                    help="random bits (from --seed), or the flush pattern 0011 repeated on every chain")
parser.add_argument("--simulator", metavar="COMMAND",
                    help="command that compiles and runs the sources appended to it ({include}: SRAM model folder); "
                         "Icarus Verilog without it")
parser.add_argument("--cut", metavar="CHAIN:POSITION",
                    help="tie the scan input of one flop to 0 before simulating")
args = parser.parse_args()

pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
stdcell_lib = pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
io_model = pdk / "sg13g2_io/verilog/sg13g2_io.v"
sram_models = pdk / "sg13g2_sram/verilog"
args.work.mkdir(parents=True, exist_ok=True)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Chain list
chains = []
for line in args.chains.read_text().splitlines():
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain":
        chains.append({"index": int(fields[1]), "port_in": fields[2], "port_out": fields[3],
                       "length": int(fields[4]), "elements": []})
    else:
        kind, position, name, cell, clock, edge = fields[:6]
        chains[-1]["elements"].append({"kind": kind, "name": name, "edge": edge})

# Offset of each flop: before a rising clock edge in cycle m it holds the
# bit applied in cycle m - offset. A falling-edge flop right behind a
# rising-edge flop or scan_in takes its source's bit of the same cycle,
# unless a lockup holds the previous one.
for chain in chains:
    offset = 0
    source_edge = "rise"
    held = False
    chain["flops"] = []
    for element in chain["elements"]:
        if element["kind"] == "lockup":
            held = True
            continue
        if not (element["edge"] == "fall" and source_edge == "rise" and not held):
            offset += 1
        source_edge = element["edge"]
        held = False
        chain["flops"].append((element["name"], offset))
    chain["shift_length"] = offset
    if len(chain["flops"]) != chain["length"]:
        sys.exit(f"scan_shift: chain {chain['index']} lists {len(chain['flops'])} flops, header says {chain['length']}")

longest = max(chain["shift_length"] for chain in chains)
cycles = 2 * longest + 32
load_cycle = longest + 8
generator = random.Random(args.seed)
if args.pattern == "flush":
    streams = {chain["index"]: [(cycle >> 1) & 1 for cycle in range(cycles)] for chain in chains}
else:
    streams = {chain["index"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
print(f"scan_shift: {args.pattern} pattern, {cycles} shift cycles, {len(chains)} chains, "
      f"{sum(len(chain['flops']) for chain in chains)} flops")

# Netlist without the cells that have only a layout (bond pads, I/O
# fillers and corners, fill and decap cells), optionally with one chain
# link cut
args.work.mkdir(parents=True, exist_ok=True)
text = strip_physical(args.netlist.read_text())
netlist = args.work / "logic_netlist.v"
netlist.write_text(text)
if args.cut:
    chain_index, position = (int(value) for value in args.cut.split(":"))
    victim = [chain for chain in chains if chain["index"] == chain_index][0]["flops"][position][0]
    text = netlist.read_text()
    start = text.index(" " + verilog_name(victim))
    end = text.index(");", start)
    instance, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"scan_shift: no scan input found on {victim}")
    netlist = args.work / "cut_netlist.v"
    netlist.write_text(text[:start] + instance + text[end:])
    print(f"scan_shift: scan input of {victim} (chain {chain_index}, position {position}) tied to 0")

# Combinational cells from Liberty
sequential = set(re.findall(r"^module\s+(\w+)", (HERE / "scan_cells.v").read_text(), re.M))
subprocess.run(["yosys", "-q", "-p",
                f"read_liberty -ignore_miss_func -ignore_miss_dir {stdcell_lib}; "
                f"write_verilog -noattr {args.work / 'liberty_cells.v'}"], check=True)
modules = re.split(r"(?=^module\s)", (args.work / "liberty_cells.v").read_text(), flags=re.M)
kept = [module for module in modules
        if module.startswith("module") and re.match(r"module\s+(\w+)", module).group(1) not in sequential]
(args.work / "logic_cells.v").write_text("`timescale 1ns/1ps\n" + "".join(kept))

# Top-level ports
text = netlist.read_text()
top = re.search(rf"^module\s+{args.top}\b.*?^endmodule", text, re.M | re.S).group(0)
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", top, re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, width)
driven = {"clk": "clock", "spi_sck": "clock", "rst_n": "rst_n", "scan_en": "scan_en",
          "test_mode": "test_mode", "scan_in": "scan_in", "spi_cs_n": "1'b1", "jtag_tms": "1'b1"}
macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))

# Testbench
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;",
         "  reg clock = 1'b0;", "  reg rst_n = 1'b0;", "  reg scan_en = 1'b1;", "  reg test_mode = 1'b1;",
         "  reg [7:0] scan_in = 8'b0;", "  wire [7:0] scan_out;", "  integer cycle;", "  integer errors;",
         "  integer trace;"]
for chain in chains:
    bits = "".join(str(bit) for bit in streams[chain["index"]])
    lines.append(f"  reg [0:{cycles - 1}] stream_{chain['index']} = {cycles}'b{bits};")
connections = []
for name, (direction, width) in ports.items():
    if name in driven:
        connections.append(f".{name}({driven[name]})")
    elif name == "scan_out":
        connections.append(".scan_out(scan_out)")
    elif direction == "input":
        bits = int(re.match(r"\[(\d+):(\d+)\]", width).group(1)) + 1 if width else 1
        connections.append(f".{name}({bits}'b0)")
    else:
        connections.append(f".{name}()")
lines.append(f"  {args.top} dut ({', '.join(connections)});")

# Clock rises at the start of each cycle, inputs change 10 ns later as
# the tester drives them, and outputs are read just before the next edge.
lines += ["  initial begin",
          "    errors = 0;",
          f"    trace = $fopen(\"{args.work / 'scan_out.txt'}\", \"w\");",
          "    #30 rst_n = 1'b1;",
          "  end",
          "  initial begin",
          f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
          "      if (cycle > 0) clock = 1'b1;",
          "      #10 scan_in = {" + ", ".join(
              f"stream_{index}[cycle]" if index in streams else "1'b0" for index in range(7, -1, -1)) + "};",
          f"      #{PERIOD // 2 - 10} clock = 1'b0;",
          f"      #{PERIOD // 2 - 5} $fwrite(trace, \"%0d %b\\n\", cycle, scan_out);",
          f"      if (cycle == {load_cycle}) check_contents;",
          "      #5;",
          "    end",
          "    $fclose(trace);",
          "    $display(\"contents mismatches %0d\", errors);",
          "    $finish;",
          "  end",
          "  task check_contents;",
          "    begin"]
for chain in chains:
    for position, (name, offset) in enumerate(chain["flops"]):
        bit = streams[chain["index"]][load_cycle - offset]
        path = "dut." + verilog_name(name) + ".Q"
        lines.append(f"      if ({path} !== 1'b{bit}) begin errors = errors + 1; "
                     f"$display(\"chain {chain['index']} position {position} {name} holds %b, expected {bit}\", {path}); end")
lines += ["    end", "  endtask", "endmodule"]
(args.work / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")

# Compile and run
sources = [args.work / "scan_shift_tb.v", netlist, HERE / "scan_cells.v", args.work / "logic_cells.v", io_model]
if macros:
    sources += [sram_models / f"{macro}.v" for macro in macros]
    sources += [sram_models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                sram_models / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
if args.simulator:
    command = [word.replace("{include}", str(sram_models)) for word in shlex.split(args.simulator)]
    result = subprocess.run(command + [str(source) for source in sources], capture_output=True, text=True)
else:
    compiled = args.work / "scan_shift.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(compiled), "-s", "scan_shift_tb", "-I", str(sram_models)]
                   + [str(source) for source in sources], check=True)
    result = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
(args.work / "vvp.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    sys.exit(f"scan_shift: the simulator ended with status {result.returncode}, see " + str(args.work / "vvp.log"))
content_errors = {}
for line in result.stdout.splitlines():
    found = re.match(r"chain (\d+) position", line)
    if found:
        content_errors[int(found.group(1))] = content_errors.get(int(found.group(1)), 0) + 1
if "contents mismatches" not in result.stdout:
    sys.exit("scan_shift: simulation did not finish, see " + str(args.work / "vvp.log"))

# Shift length seen at scan_out
observed = [line.split()[1] for line in (args.work / "scan_out.txt").read_text().splitlines()]
if len(observed) != cycles:
    sys.exit(f"scan_shift: {len(observed)} of {cycles} cycles traced")
# Every bit shifted in is checked where it leaves: at cycle c >= L of a
# chain of shift length L, scan_out must show the bit applied in cycle
# c - L. The measured length is the first delay that explains the whole
# trace, for the diagnosis of a chain that fails.
passed = 0
failed = 0
print(f"{'chain':>5} {'flops':>6} {'expected':>9} {'measured':>9} {'checked':>8} {'wrong':>6} {'contents':>9}  result")
for chain in chains:
    index = chain["index"]
    stream = streams[index]
    length = chain["shift_length"]
    column = [values[7 - index] for values in observed]
    measured = None
    for delay in range(cycles // 2):
        if all(column[cycle] == str(stream[cycle - delay]) for cycle in range(delay, cycles)):
            measured = delay
            break
    checked = cycles - length
    wrong = sum(column[cycle] != str(stream[cycle - length]) for cycle in range(length, cycles))
    errors = content_errors.get(index, 0)
    good = measured == length and wrong == 0 and errors == 0
    passed += good
    failed += not good
    print(f"{index:>5} {chain['length']:>6} {length:>9} "
          f"{'none' if measured is None else measured:>9} {checked:>8} {wrong:>6} {errors:>9}  {'pass' if good else 'FAIL'}")
print(f"scan shift: {passed} passed, {failed} failed ({args.pattern} pattern)")
sys.exit(0 if failed == 0 else 1)
