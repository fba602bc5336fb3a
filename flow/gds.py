#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds.py    Stream the layout to GDS with seal ring and fill
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
TOP = "kws_chip"

parser = argparse.ArgumentParser(description="Stream the DEF to GDS, merge the kit's cells, add seal ring and fill.")
parser.add_argument("--def", dest="def_file", default=ROOT / "build/flow/final.def", type=Path)
parser.add_argument("--output", default=ROOT / "build/flow/kws_chip.gds", type=Path)
parser.add_argument("--work", default=ROOT / "build/gds", type=Path)
parser.add_argument("--klayout", default=os.environ.get("KLAYOUT", "klayout"))
parser.add_argument("--no-seal", action="store_true", help="leave out the seal ring")
parser.add_argument("--no-fill", action="store_true", help="leave out the metal and front-end fill")
args = parser.parse_args()

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
SRAM = KIT / "libs.ref/sg13g2_sram"
SRAM_NAMES = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

LEF_FILES = [PLATFORM / "lef/sg13g2_tech.lef",
             PLATFORM / "lef/sg13g2_stdcell.lef",
             PLATFORM / "lef/sg13g2_io.lef",
             PLATFORM / "lef/bondpad_70x70.lef"] + \
            [SRAM / f"lef/{name}.lef" for name in SRAM_NAMES]

GDS_FILES = [PLATFORM / "gds/sg13g2_stdcell.gds",
             PLATFORM / "gds/sg13g2_io.gds",
             PLATFORM / "gds/bondpad_70x70.gds"] + \
            [SRAM / f"gds/{name}.gds" for name in SRAM_NAMES]

# Cells of the SRAMs' bit kit that the kit ships empty
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_\w+")

FILLER_CELLS = re.compile(r"sg13g2_fill_\d+")
PAD_CELLS = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad_\w+")
MACRO_CELLS = re.compile(r"RM_IHPSG13_\w+")

# Layer numbers: drawing 0, pin 2, filler 22, nofill 23
ACTIV, GATPOLY = 1, 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, FILLER, NOFILL = 0, 2, 22, 23
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)

started = time.time()


def log(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def um(value):
    return int(round(value * 1000))


# ==================================================================
# Stream and merge
# ==================================================================

def read_def(def_file):
    technology = db.Technology()
    technology.load(str(PLATFORM / "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The .lyt names its map file and LEFs relative to the DEF's folder, so
    # a DEF outside the platform would lose its vias: give absolute paths.
    config.map_file = str(PLATFORM / "sg13g2.map")
    config.lef_files = [str(path) for path in LEF_FILES]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def merge_cells(layout):
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds: no cell {TOP} in the DEF")
    masters = {inst.cell.name for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")}

    # LEF views are cleared, so that the kit's layouts replace them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # The SRAMs' layouts share subcells of the same name and shape; each is
    # read once, or its shapes would be doubled.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    shapes_in_library = {}
    for path in GDS_FILES:
        library = db.Layout()
        library.read(str(path))
        for cell in library.each_cell():
            shapes_in_library[cell.name] = shape_count(library, cell)
        layout.read(str(path), options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(TOP)
    merged_top.copy_tree(top)

    errors = []
    for name in sorted(masters - set(shapes_in_library)):
        errors.append(f"cell {name} has no layout in the kit's GDS")
    for cell in merged.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name) and cell.name != TOP:
            errors.append(f"cell {cell.name} is empty")
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")
        if cell.name in shapes_in_library and shape_count(merged, cell) != shapes_in_library[cell.name]:
            errors.append(f"cell {cell.name} has {shape_count(merged, cell)} shapes, "
                          f"its library {shapes_in_library[cell.name]}")
    if errors:
        sys.exit("gds: " + "\n     ".join(errors))
    log(f"merged {len(masters)} masters, {merged.cells()} cells")
    return merged, merged_top


def count_vias(layout, top):
    via_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    return sum(1 for inst in top.each_inst() if inst.cell_index in via_cells)


# ==================================================================
# Pins
# ==================================================================

# A pin shape must lie on drawn metal of its layer (rule Pin.*), so each
# pin part without drawing under it gets its drawing.
def cover_pins(layout, top):
    added = 0
    for number in METALS.values():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        pins = db.Region(top.shapes(pin_layer))
        drawing = db.Region(top.shapes(layout.layer(number, DRAWING)))
        bare = pins - drawing
        if not bare.is_empty():
            top.shapes(layout.layer(number, DRAWING)).insert(bare)
            added += bare.count()
    log(f"pins: {added} pin shapes given drawing")


# ==================================================================
# Seal ring
# ==================================================================

def add_seal_ring(layout, top, die):
    script = KIT / "libs.tech/klayout/tech/scripts/sealring.py"
    output = args.work / "sealring.gds"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT / "libs.tech/klayout"))
    # The seal ring cell takes its first size along y: pass height first
    command = [args.klayout, "-n", "sg13g2", "-zz", "-r", str(script),
               "-rd", f"width={die.height() * layout.dbu}", "-rd", f"height={die.width() * layout.dbu}",
               "-rd", f"output={output}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        sys.exit(f"gds: seal ring script failed\n{result.stdout}\n{result.stderr}")

    seal = db.Layout()
    seal.read(str(output))
    seal_top = seal.top_cell()
    if seal_top.bbox() != die:
        sys.exit(f"gds: seal ring box {seal_top.bbox()} differs from the die {die}")
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        shapes = db.Region(seal_top.begin_shapes_rec(index))
        if not shapes.is_empty():
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
    log(f"seal ring {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um")


# ==================================================================
# Fill
# ==================================================================

def read_rows(def_file):
    rows = []
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append(db.Box(x, y, x + count * step, y + um(ROW_HEIGHT)))
            elif line.startswith("COMPONENTS"):
                break
    return rows


def instance_boxes(top, pattern=None, exclude=None):
    boxes = db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_") or (exclude is not None and exclude.fullmatch(name)):
            continue
        if pattern is None or pattern.fullmatch(name):
            boxes.insert(inst.bbox())
    return boxes.merged()


def layer_shapes(layout, top, number, datatypes=(DRAWING, PIN)):
    """Shapes of a layer from the top, its vias and standard cells, without
    the insides of pads and macros, which are kept out as a whole."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells("RM_IHPSG13_*")
        shapes.unselect_cells("sg13g2_IOPad*")
        shapes.unselect_cells("sg13g2_Corner")
        shapes.unselect_cells("sg13g2_Filler*")
        shapes.unselect_cells("bondpad_*")
        region += db.Region(shapes)
    return region


def tiles(region, size):
    bbox = region.bbox()
    y = bbox.bottom
    while y < bbox.top:
        x = bbox.left
        while x < bbox.right:
            yield db.Box(x, y, min(x + size, bbox.right), min(y + size, bbox.top))
            x += size
        y += size


def first_on_grid(value, pitch):
    return -(-value // pitch) * pitch


def grid_fill(area, size, pitch, tile_size=um(250)):
    """Squares on a grid fixed to the die origin, each wholly inside area.

    Each tile takes the boxes whose lower left corner it holds, and tests
    them against the area around it, so no box is lost or doubled at a
    tile line."""
    area = area.merged()
    result = db.Region()
    for tile in tiles(area, tile_size):
        window = tile.enlarged(size, size)
        part = area & db.Region(window)
        if part.is_empty():
            continue
        candidates = db.Region()
        for y in range(first_on_grid(tile.bottom, pitch), tile.top, pitch):
            for x in range(first_on_grid(tile.left, pitch), tile.right, pitch):
                candidates.insert(db.Box(x, y, x + size, y + size))
        result += candidates.inside(part)
    return result


class FillPlan:
    """Box size, pitch and spacing of one fill layer in um, and the cells
    whose whole outline it keeps out of: pads, macros or every cell."""

    def __init__(self, size, pitch, space, keepout):
        self.size = um(size)
        self.pitch = um(pitch)
        self.space = um(space)
        self.keepout = keepout


# Metal1 lies in every cell, so it is kept out of all of them and of the
# rows. The SRAMs reach up to Metal4; higher layers fill over them and
# over standard cells, around their own shapes. Metal2 carries the most
# routing, so its squares are larger and come closer to reach 35%.
METAL_PLANS = {
    "Metal1": FillPlan(4.0, 5.0, 1.0, "cells"),
    "Metal2": FillPlan(4.2, 5.0, 0.6, "macros"),
    "Metal3": FillPlan(3.6, 5.0, 1.0, "macros"),
    "Metal4": FillPlan(3.6, 5.0, 1.0, "macros"),
    "Metal5": FillPlan(3.6, 5.0, 1.0, "pads"),
    "TopMetal1": FillPlan(8.0, 11.0, 5.0, "pads"),
    "TopMetal2": FillPlan(8.0, 11.0, 5.0, "pads"),
}

# Fine fill between routes, where the squares find no room: bars along
# the layer's routing direction, then squares, each piece of free area
# on a grid of its own. Both keep the least filler width and the least
# spacing to metal and to other filler that the kit allows.
FINE_WIDTH = 1.0
FINE_LENGTH = 4.58
FINE_SPACE = 0.42
UPRIGHT = {"Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False}
MANUFACTURING_GRID = 0.005

# Front end: a GatPoly filler square over a smaller Activ filler square,
# 0.18 um all round (GFil.j), 1.2 um from any cell for GFil.d and AFil.c.
GATPOLY_FILL = 4.6
ACTIV_FILL = 4.24
FRONT_PITCH = 5.4
FRONT_SPACE = 1.2

# Metal1 in rows: bars between the rails over filler cells and free sites
ROW_HEIGHT = 3.78
RAIL_WIDTH = 0.44
ROW_FILL_WIDTH = 4.0
ROW_FILL_PITCH = 5.0
ROW_FILL_SPACE = 0.6

SEAL_MARGIN = 3.0

# Clock keep-out: no fill within 2.0 um of a clock net's wire on the same
# metal, nor within 0.5 um of its outline on the metals directly above and
# below. The wires from the wake registers to their pads, listed by the
# final stage in wake_nets.txt beside the DEF, are kept free the same
# way, since the fill took 0.2 ns of the chip's tightest port budget. The extraction rules take a neighbour into account up to 2.52 um,
# but at 2.0 um they give a side at most 7% above that of a lone wire,
# and they take a plate above or below only where it overlaps the wire.
# The full 2.6 um on all three metals left 800 um windows in the middle
# of the die below the kit's 25% on Metal2 to Metal4.
CLOCK_KEEPOUT = 2.0
CLOCK_KEEPOUT_NEIGHBOUR = 0.5
NET_PROPERTY = 1


def clock_nets(def_file):
    """Names of the DEF's nets of use CLOCK, without escapes"""
    names = set()
    name = None
    in_nets = False
    with open(def_file) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            fields = line.split()
            if fields[:1] == ["-"]:
                name = fields[1].replace("\\", "")
            if "+ USE CLOCK" in line and name is not None:
                names.add(name)
    wake_file = Path(def_file).parent / "wake_nets.txt"
    try:
        wake = {line.strip().replace("\\", "") for line in wake_file.read_text().splitlines() if line.strip()}
    except OSError as error:
        sys.exit(f"gds: cannot read the wake nets: {error}")
    if len(wake) < 4:
        sys.exit(f"gds: {len(wake)} wake nets in {wake_file}, at least one for each of the 4 pads expected")
    log(f"wake nets kept free of fill: {len(wake)}")
    return names | wake


def clock_keepouts(layout, top, def_file):
    """Area kept free of fill on each metal around the clock wires of
    that metal and its neighbours"""
    names = clock_nets(def_file)
    if not names:
        sys.exit(f"gds: no nets of use CLOCK in {def_file}")
    wires = {}
    found = set()
    for name, number in METALS.items():
        region = db.Region()
        for shape in top.shapes(layout.layer(number, DRAWING)).each():
            net = shape.property(NET_PROPERTY)
            if net is not None and str(net).replace("\\", "") in names:
                region.insert(shape.polygon)
                found.add(str(net).replace("\\", ""))
        wires[name] = region.merged()
    # A clock net without wires would be kept out of nothing, silently
    missing = names - found
    if missing:
        sys.exit(f"gds: {len(missing)} clock nets have no wires in the layout, e.g. {sorted(missing)[:5]}")
    log(f"clock nets: {len(names)}, wires " +
        ", ".join(f"{name} {region.count()}" for name, region in wires.items() if not region.is_empty()))

    layers = list(METALS)
    keepouts = {}
    for index, name in enumerate(layers):
        neighbours = db.Region()
        for other in layers[max(0, index - 1):index] + layers[index + 1:index + 2]:
            neighbours += wires[other]
        keepouts[name] = (wires[name].sized(um(CLOCK_KEEPOUT)) +
                          neighbours.merged().sized(um(CLOCK_KEEPOUT_NEIGHBOUR))).merged()
    return keepouts


def fill(layout, top, def_file, die):
    seal = db.Region(top.shapes(layout.layer(*EDGE_SEAL)))
    inside_seal = (db.Region(die) - seal.merged()).merged()
    # The largest piece inside the ring is the core side
    inner = max(inside_seal.each(), key=lambda polygon: polygon.area())
    inner = db.Region(inner).sized(-um(SEAL_MARGIN))

    pads = instance_boxes(top, PAD_CELLS)
    macros = instance_boxes(top, MACRO_CELLS)
    every_cell = instance_boxes(top)
    row_boxes = read_rows(def_file)
    rows = db.Region(row_boxes).merged()
    nofill_marks = db.Region()
    index = layout.find_layer(*NO_METAL_FILLER)
    if index is not None:
        nofill_marks = db.Region(top.begin_shapes_rec(index))

    # Front end
    keepout = (every_cell + rows).merged().sized(um(FRONT_SPACE))
    area = inner - keepout
    pitch = um(FRONT_PITCH)
    poly_boxes = grid_fill(area, um(GATPOLY_FILL), pitch)
    enclosure = (um(GATPOLY_FILL) - um(ACTIV_FILL)) // 2
    activ_boxes = poly_boxes.sized(-enclosure)
    top.shapes(layout.layer(GATPOLY, FILLER)).insert(poly_boxes)
    top.shapes(layout.layer(ACTIV, FILLER)).insert(activ_boxes)
    log(f"fill Activ and GatPoly: {poly_boxes.count()} squares")

    blocked = {"pads": pads + nofill_marks,
               "macros": pads + nofill_marks + macros,
               "cells": pads + nofill_marks + every_cell + rows}
    clock = clock_keepouts(layout, top, def_file) if CLOCK_KEEPOUT > 0 else \
        {name: db.Region() for name in METALS}
    for name, number in METALS.items():
        plan = METAL_PLANS[name]
        obstacles = layer_shapes(layout, top, number)
        index = layout.find_layer(number, NOFILL)
        if index is not None:
            obstacles += db.Region(top.begin_shapes_rec(index))
        keepout = (obstacles + blocked[plan.keepout]).merged().sized(plan.space) + clock[name]
        area = inner - keepout
        boxes = grid_fill(area, plan.size, plan.pitch)
        fine = db.Region()
        if name in UPRIGHT:
            space = um(FINE_SPACE)
            fine_keepout = (obstacles + blocked[plan.keepout]).merged().sized(space) + clock[name]
            fine = fine_fill(inner - fine_keepout - boxes.sized(space), UPRIGHT[name])
        top.shapes(layout.layer(number, FILLER)).insert(boxes + fine)
        log(f"fill {name}: {boxes.count()} squares, {fine.count()} fine")

    logic = instance_boxes(top, exclude=FILLER_CELLS)
    obstacles = layer_shapes(layout, top, METALS["Metal1"])
    keepout = (obstacles + logic + blocked["macros"]).merged().sized(um(ROW_FILL_SPACE)) + clock["Metal1"]
    bars = row_fill(row_boxes, inner - keepout)
    top.shapes(layout.layer(METALS["Metal1"], FILLER)).insert(bars)
    log(f"fill Metal1 in rows: {bars.count()} bars")


def place_in_pieces(area, width, height, space):
    """Boxes wholly inside area, space apart, on a grid that each piece of
    area places for itself."""
    grid = um(MANUFACTURING_GRID)
    scratch = db.Layout()
    layer = scratch.layer(1, 0)
    box = db.Box(0, 0, width, height)
    shape = scratch.create_cell("box")
    shape.shapes(layer).insert(box)
    target = scratch.create_cell("target")
    # Each piece's own grid may fall between manufacturing grid points:
    # the boxes are placed one grid step inside and then snapped.
    target.fill_region(area.sized(-grid), shape.cell_index(), box,
                       db.Vector(width + space, 0), db.Vector(0, height + space), None)
    return db.Region(target.begin_shapes_rec(layer)).snapped(grid, grid)


def fine_fill(area, upright):
    width, length, space = um(FINE_WIDTH), um(FINE_LENGTH), um(FINE_SPACE)
    area = area.merged()
    bars = place_in_pieces(area, width, length, space) if upright else \
        place_in_pieces(area, length, width, space)
    squares = place_in_pieces(area - bars.sized(space), width, width, space)
    fine = bars + squares
    # Pieces that meet only at a corner each place their own grid, so
    # boxes across such a corner may come too close: both are dropped.
    too_close = fine.space_check(space).polygons()
    return fine.not_interacting(too_close)


def row_fill(row_boxes, area):
    """Metal1 bars between the rails of each row, each wholly inside area."""
    width, pitch = um(ROW_FILL_WIDTH), um(ROW_FILL_PITCH)
    margin = um(RAIL_WIDTH) // 2 + um(ROW_FILL_SPACE)
    candidates = db.Region()
    for row in row_boxes:
        bottom, top = row.bottom + margin, row.top - margin
        for x in range(first_on_grid(row.left, pitch), row.right - width + 1, pitch):
            candidates.insert(db.Box(x, bottom, x + width, top))
    return candidates.inside(area)


# ==================================================================
# Density
# ==================================================================

def report_density(layout, top, die):
    store = db.DeepShapeStore()
    chip = die.area()
    for name, number in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METALS.items()):
        region = db.Region()
        for datatype in (DRAWING, FILLER):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index), store)
        log(f"density {name:10s} {100.0 * region.area() / chip:5.1f} %")


# ==================================================================
# Main
# ==================================================================

args.work.mkdir(parents=True, exist_ok=True)
args.output.parent.mkdir(parents=True, exist_ok=True)
if not args.def_file.exists():
    sys.exit(f"gds: no DEF at {args.def_file}")

source = read_def(args.def_file)
layout, top = merge_cells(source)
die = top.bbox_per_layer(layout.layer(189, 4))
if die.empty():
    sys.exit("gds: the DEF has no die area")
log(f"streamed {args.def_file}: die {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um, "
    f"{count_vias(layout, top)} vias")

cover_pins(layout, top)
if not args.no_seal:
    add_seal_ring(layout, top, die)
if not args.no_fill:
    if args.no_seal:
        sys.exit("gds: fill stays inside the seal ring, so it needs one")
    fill(layout, top, args.def_file, die)

report_density(layout, top, die)
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(str(args.output), options)
log(f"wrote {args.output}")
