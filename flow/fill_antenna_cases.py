#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_antenna_cases.py    Two antennas that tell the strict deck apart
# ------------------------------------------------------------------

import os
import sys
from pathlib import Path

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: fill_antenna_cases.py OUTPUT.gds")
output = Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
CELL = "sg13g2_inv_1"
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)

# Pins of sg13g2_inv_1 on Metal1 (its LEF), in um
PIN_A = (0.31, 1.52, 0.625, 1.85)
PIN_Y = (0.855, 0.61, 1.085, 3.175)
STRIP_LENGTH = 200.0
STRIP_WIDTH = 0.5


def um(value):
    return int(round(value * 1000))


layout = db.Layout()
layout.dbu = 0.001
library = db.Layout()
library.read(str(PLATFORM / "gds/sg13g2_stdcell.gds"))
source = library.cell(CELL)
if source is None:
    sys.exit(f"fill_antenna_cases: no {CELL} in the kit's GDS")
top = layout.create_cell("antenna_cases")
inverter = layout.create_cell(CELL)
inverter.copy_tree(source)

m1 = layout.layer(*METAL1)
v1 = layout.layer(*VIA1)
m2 = layout.layer(*METAL2)


def place(x, y):
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(um(x), um(y))))


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))


def strip_to_a(x, y):
    """A Metal1 strip leftwards from the A pin of the inverter at (x, y)"""
    ax0, ay0, ax1, ay1 = PIN_A
    box(m1, x - STRIP_LENGTH, y + ay0, x + ax1, y + ay0 + STRIP_WIDTH)


# bare: gate and strip only
place(300.0, 0.0)
strip_to_a(300.0, 0.0)

# high: gate and strip, and a driver at the strip's far end reached
# through Via1, Metal2 and Via1 only
gate_x, gate_y = 300.0, 20.0
place(gate_x, gate_y)
strip_to_a(gate_x, gate_y)
driver_x, driver_y = gate_x - STRIP_LENGTH - 10.0, gate_y
place(driver_x, driver_y)
yx0, yy0, yx1, yy1 = PIN_Y
strip_y = gate_y + PIN_A[1]
via_x = gate_x - STRIP_LENGTH + 0.1            # on the strip's far end
out_x = driver_x + (yx0 + yx1) / 2 - 0.095      # on the driver's Y pin
out_y = driver_y + 2.5
box(v1, via_x, strip_y + 0.15, via_x + 0.19, strip_y + 0.34)
box(v1, out_x, out_y, out_x + 0.19, out_y + 0.19)
box(m2, out_x - 0.1, strip_y + 0.05, via_x + 0.29, strip_y + 0.44)
box(m2, out_x - 0.1, strip_y + 0.05, out_x + 0.29, out_y + 0.29)

layout.write(str(output))
print(f"wrote {output}: cases bare (0, 0) and high (0, 20) um, strips of {STRIP_LENGTH:g} um")
