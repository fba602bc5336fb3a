#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_models.py    Netlist and cell models for gate-level benches
# ------------------------------------------------------------------

# Writes, into --work:
#   logic_netlist.v   the netlist without the cells that have only a
#                     layout (bond pads, I/O fillers and corners, fill,
#                     decap and antenna cells)
#   gate_cells.v      a model of every other cell it instantiates: the
#                     combinational standard cells from the kit's
#                     Liberty, the flip-flops, latches and clock gates
#                     from scan_cells.v (zero delay, nonblocking), and
#                     the signal and supply pads
# The SRAM macros are left to the bench (tb/models).

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

PHYSICAL = r"(bondpad_70x70|sg13g2_Filler\w*|sg13g2_Corner|sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp)"

PADS = """
// ---- Pads: supply pins left out, as in the kit's Liberty ----------

module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut4mA (output wire pad, input wire c2p, input wire c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadTriOut16mA (output wire pad, input wire c2p, input wire c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
"""


def strip_physical(text):
    """The netlist without layout-only cells. The runs of blank lines
    that their removal leaves are closed up: a pattern that starts with
    ^\\s* in multi-line mode takes quadratic time over them."""
    text = re.sub(rf"^[ \t]*{PHYSICAL}\s+\S+\s*\([^;]*?\);[ \t]*\n", "", text, flags=re.M)
    return re.sub(r"\n(?:[ \t]*\n)+", "\n", text)


def liberty_cells(work, stdcell_lib, skip):
    """Combinational cells of the Liberty file as Verilog modules."""
    written = work / "liberty_cells.v"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_liberty -ignore_miss_func -ignore_miss_dir {stdcell_lib}; "
                    f"write_verilog -noattr {written}"], check=True)
    modules = re.split(r"(?=^module\s)", written.read_text(), flags=re.M)
    return [module for module in modules
            if module.startswith("module") and re.match(r"module\s+(\w+)", module).group(1) not in skip]


def main():
    parser = argparse.ArgumentParser(description="Netlist and cell models for a gate-level bench.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    stdcell_lib = pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    args.work.mkdir(parents=True, exist_ok=True)

    netlist = strip_physical(args.netlist.read_text())
    (args.work / "logic_netlist.v").write_text(netlist)

    sequential_text = (HERE / "scan_cells.v").read_text()
    sequential = set(re.findall(r"^module\s+(\w+)", sequential_text, re.M))
    pads = set(re.findall(r"^module\s+(\w+)", PADS, re.M))
    combinational = liberty_cells(args.work, stdcell_lib, sequential | pads)
    text = ("`timescale 1ns/1ps\n" + "".join(combinational) + "\n"
            + re.sub(r"^`timescale.*$", "", sequential_text, flags=re.M) + PADS)
    (args.work / "gate_cells.v").write_text(text)

    # Every instantiated cell must have a model
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", netlist, re.M))
    missing = sorted(used - defined)
    if missing:
        sys.exit("gate_models: no model of " + ", ".join(missing))
    instances = len(re.findall(r"^\s*sg13g2_\w+\s+\S+\s*\(", netlist, re.M))
    print(f"gate_models: {instances} cell instances of {len(used)} kinds, "
          f"{len(used & sequential)} of them sequential -> {args.work}")


if __name__ == "__main__":
    main()
