# ------------------------------------------------------------------
# views_gds.py    Read-back of the hand-off GDS in KLayout
# ------------------------------------------------------------------

import re
import sys
import time

import pya

TOP = "kws_chip"
EDGE_SEAL = (39, 0)
METAL_FILL = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22),
              "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}

path = globals().get("gds", "")
lef = globals().get("lef", "")
started = time.time()


def fail(reason):
    print(f"FAIL  gds {path}: {reason}", flush=True)
    sys.exit(1)


try:
    layout = pya.Layout()
    layout.read(path)
except Exception as error:  # KLayout raises RuntimeError on a bad stream
    fail(f"KLayout cannot read it: {str(error).splitlines()[0]}")
read_seconds = time.time() - started

tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    fail(f"top cells {tops}, expected [{TOP}]")
top = layout.cell(TOP)
box = top.dbbox()
if box.empty():
    fail("the top cell is empty")

# The die of the abstract
if lef:
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(lef).read(), re.M)
    if not match:
        fail(f"no SIZE in {lef}")
    width, height = float(match.group(1)), float(match.group(2))
    if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3 or abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3:
        fail(f"box {box} differs from the abstract's die 0,0;{width},{height}")


def shape_count(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    return top.shapes(index).size()


seal = shape_count(EDGE_SEAL)
if seal == 0:
    fail("no seal ring shapes on EdgeSeal 39/0 in the top cell")
fill = {name: shape_count(layer) for name, layer in METAL_FILL.items()}
if sum(fill.values()) == 0:
    fail("no metal fill (datatype 22) in the top cell")

cells = layout.cells()
layers = len(layout.layer_indexes())
fill_text = ", ".join(f"{name} {count}" for name, count in fill.items())
print(f"PASS  gds {path}: top {TOP}, box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
      f"{cells} cells, {layers} layers, dbu {layout.dbu:g} um, {seal} seal ring shapes, "
      f"fill shapes {fill_text}; read in {read_seconds:.1f} s", flush=True)
