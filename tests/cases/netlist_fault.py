#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_fault.py    Netlist copy with one gate inverted
# ------------------------------------------------------------------
"""Usage: netlist_fault.py IN.v OUT.v

Writes a copy of a netlist in which the first NAND gate of the
netlist is a NOR, a fault that an equivalence check must find."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^\s*sg13g2_nand2_1\s+\S+\s*\(", text, re.M)
if not match:
    raise SystemExit("netlist_fault: no sg13g2_nand2_1 in the netlist")
start = match.start()
text = text[:start] + text[start:].replace("sg13g2_nand2_1", "sg13g2_nor2_1", 1)
open(target, "w").write(text)
print(f"netlist_fault: {target}: one sg13g2_nand2_1 made sg13g2_nor2_1")
