import argparse
import multiprocessing
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Adds density fill to the merged GDS of a routed block.")
parser.add_argument("--gds", required=True, help="the merged GDS")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die area")
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", default=[], help="a macro master, filled over only above its metal")
parser.add_argument("--jobs", type=int, default=8, help="processes that fill tiles side by side")
parser.add_argument("--base-in", help="Activ and GatPoly fill made earlier, kept as it is instead of made anew")
parser.add_argument("--out", required=True)
parser.add_argument("--base-out", required=True, help="the Activ and GatPoly fill alone, for a later revision")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_fill: {args.gds} has no cell {args.top}")
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


# die
with open(args.def_file) as channel:
    header = channel.read(4000000)
units_found = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
die_found = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header)
if not units_found or not die_found:
    sys.exit(f"gds_fill: {args.def_file} gives no units or die area")
def_units = int(units_found.group(1))
die = db.Box(*[units(int(value) / def_units) for value in die_found.groups()])
inner_die = die.enlarged(-units(2.0), -units(2.0))

macro_cells = {layout.cell(name).cell_index() for name in args.macro if layout.cell(name) is not None}
if len(macro_cells) != len(args.macro):
    sys.exit("gds_fill: a macro given is not in the layout")
if not macro_cells:
    sys.exit("gds_fill: no macro given")
placed = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_") or instance.cell.cell_index() in macro_cells)
if not placed:
    sys.exit("gds_fill: no placed cells or macros found under the top cell")


# Metal of one layer near a box, drawn and pins, flattened. With macros, the metal inside them is left out
# and their outlines stand for it.
def metal(number, box, with_macros):
    shapes = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec_touching(index, box)
        if with_macros:
            iterator.unselect_cells(list(macro_cells))
        shapes.insert(iterator)
    if with_macros:
        shapes += macro_outlines(box)
    return shapes


def macro_outlines(box):
    return db.Region([instance.bbox() for instance in top.each_overlapping_inst(box) if instance.cell.cell_index() in macro_cells])


# Outline of every placed cell and macro near a box, as drawn.
def cell_outlines(box):
    return db.Region([instance.bbox() for instance in top.each_overlapping_inst(box)
                      if instance.cell.cell_index() in macro_cells or instance.cell.name.startswith("sg13g2_")])


# Fill of one tile
# Each fill pattern is a cell of one or more boxes with a footprint that holds half of the spacing between
# fill shapes on every side. The tool's fill places footprints inside the region without overlap, and
# then again in what is left from other origins, so that narrow gaps are filled too. The patterns run from
# the largest to the smallest, each in what the last left. Shapes in a tile keep within its footprints,
# so that tiles need no care at their edges.
def fill_tile(region, patterns):
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    found = {}
    for index, (shapes, footprint) in enumerate(patterns):
        if region.is_empty():
            break
        pattern = scratch.create_cell(f"pattern{index}")
        for key, box in shapes:
            pattern.shapes(scratch.layer(*key)).insert(box)
        step_x = db.Vector(footprint.width(), 0)
        step_y = db.Vector(0, footprint.height())
        remaining = db.Region()
        holder.fill_region_multi(region, pattern.cell_index(), footprint, step_x, step_y, db.Vector(0, 0), remaining, db.Box())
        region = remaining
    for instance in holder.each_inst():
        shapes = patterns[int(instance.cell.name[len("pattern"):])][0]
        for trans in instance.cell_inst.each_trans():
            for key, box in shapes:
                found.setdefault(key, []).append(box.transformed(trans))
    return found


# A pattern of one box of width by height um on a layer, with a footprint of half the spacing more all round.
def box_pattern(key, width, height, spacing):
    half = units(spacing / 2.0)
    box = db.Box(0, 0, units(width), units(height))
    return [(key, box)], box.enlarged(half, half)


# Activ and GatPoly
# Activ squares of 3.8 um, each crossed by a GatPoly bar of 4.2 by 1.4 um that overhangs it by 0.2 um at
# either end, in footprints of 5 um: Activ fill then keeps 1.2 um apart and GatPoly fill 0.8 um. In open area
# that gives 58% Activ and 24% GatPoly, enough to bring the whole die over the global minimums of 35% and 15%
# while the local maximum of 65% holds. No device layer may lie over a cell, and fill keeps 1.5 um from every
# cell and macro outline, above the rules' spacings to the layers inside a cell: 1.1 um to Cont and GatPoly,
# 1.0 um to NWell, 1.5 um to PWell:block. The footprint's own margin is 0.4 um at the GatPoly bar's ends.
def base_job(tile):
    activ = db.Box(0, 0, units(3.8), units(3.8))
    gatpoly = db.Box(-units(0.2), units(1.2), units(4.0), units(2.6))
    footprint = db.Box(-units(0.6), -units(0.6), units(4.4), units(4.4))
    region = db.Region(tile) - cell_outlines(tile.enlarged(units(5), units(5))).sized(units(1.1))
    return fill_tile(region, [([((1, 22), activ), ((5, 22), gatpoly)], footprint)])


# Metal1 to Metal5
# Fill keeps 0.45 um from other metal of its layer and 0.44 um from other fill, above the rules' 0.42 um, and
# is at least 1 um wide and at most 5 um. Squares of 3 um go first, then strips of 1 by 3 um both ways, then
# squares of 1 um, which fill the gaps that the routed wires and the cells' pins leave in the rows. Metal1
# to Metal4 keep off the SRAMs, whose layouts use those layers. Metal5 is filled more thinly, with squares of
# 2 um 0.8 um apart and then of 1 um, since over the SRAMs and the rows it is almost empty, and 3 um squares
# there would take its global density over 60%. Squares of 2 um 1.2 um apart left it at 34.6%, under the
# global minimum of 35%.
def metal_job(number, tile, with_macros, dense):
    keepout = metal(number, tile.enlarged(units(2), units(2)), with_macros).sized(units(0.45 - 0.22))
    region = db.Region(tile) - keepout
    key = (number, 22)
    if dense:
        patterns = [box_pattern(key, 3.0, 3.0, 0.44), box_pattern(key, 1.0, 3.0, 0.44), box_pattern(key, 3.0, 1.0, 0.44),
                    box_pattern(key, 1.0, 1.0, 0.44)]
    else:
        patterns = [box_pattern(key, 2.0, 2.0, 0.8), box_pattern(key, 1.0, 1.0, 0.6)]
    return fill_tile(region, patterns)


# TopMetal1
# Squares of 10 um, 3 um apart and 3 um from the grid's straps and pins. TopMetal2 belongs to the chip and
# is left empty.
def topmetal1_job(tile):
    keepout = metal(126, tile.enlarged(units(5), units(5)), False).sized(units(3.0 - 1.5))
    return fill_tile(db.Region(tile) - keepout, [box_pattern((126, 22), 10.0, 10.0, 3.0)])


# tiles of 200 um, each cut to the die less 2 um at its edges
TILE = units(200.0)
tiles = []
for left in range(inner_die.left, inner_die.right, TILE):
    for bottom in range(inner_die.bottom, inner_die.top, TILE):
        tiles.append(db.Box(left, bottom, min(left + TILE, inner_die.right), min(bottom + TILE, inner_die.top)))

LAYERS = {"metal1": lambda tile: metal_job(8, tile, True, True), "metal2": lambda tile: metal_job(10, tile, True, True),
          "metal3": lambda tile: metal_job(30, tile, True, True), "metal4": lambda tile: metal_job(50, tile, True, True),
          "metal5": lambda tile: metal_job(67, tile, False, False), "topmetal1": topmetal1_job}
if not args.base_in:
    LAYERS["base"] = base_job
JOBS = [(name, index) for name in LAYERS for index in range(len(tiles))]


# Each job runs in a process of its own, forked from this one with the layout loaded.
def run_job(job):
    name, index = job
    return {key: [(box.left, box.bottom, box.right, box.top) for box in boxes] for key, boxes in LAYERS[name](tiles[index]).items()}


fills = {}
with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
    for result in pool.imap_unordered(run_job, JOBS, chunksize=4):
        for key, boxes in result.items():
            fills.setdefault(key, []).extend(boxes)

# base-layer fill made earlier
if args.base_in:
    base = db.Layout()
    base.read(args.base_in)
    base_top = base.cell(f"{args.top}_base_fill")
    if base_top is None or abs(base.dbu - dbu) > 1e-9:
        sys.exit(f"gds_fill: {args.base_in} holds no cell {args.top}_base_fill at this grid")
    for key in ((1, 22), (5, 22)):
        index = base.find_layer(*key)
        if index is None:
            sys.exit(f"gds_fill: {args.base_in} has no layer {key[0]}/{key[1]}")
        fills[key] = [(box.left, box.bottom, box.right, box.top) for box in (shape.box for shape in base_top.shapes(index).each())]

die_area = die.area() * dbu * dbu
regions = {}
for (number, datatype), boxes in sorted(fills.items()):
    shapes = db.Region([db.Box(*box) for box in boxes])
    regions[(number, datatype)] = shapes
    top.shapes(layout.layer(number, datatype)).insert(shapes)
    print(f"gds_fill: {number}/{datatype} {shapes.count()} shapes, {shapes.area() * dbu * dbu / die_area * 100.0:.1f}% of the die")
for key in ((1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22)):
    if key not in regions or regions[key].is_empty():
        sys.exit(f"gds_fill: no fill made on {key[0]}/{key[1]}")

# density of each filled layer over the die, drawn shapes, pins and fill merged, as the chip starts from
LAYER_NAMES = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}


def layer_density(number):
    shapes = db.Region()
    for datatype in (0, 2, 22):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(db.Region(top.begin_shapes_rec(index)))
    return number, (shapes & db.Region(die)).area() * dbu * dbu / die_area * 100.0


with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
    for number, density in sorted(pool.imap_unordered(layer_density, LAYER_NAMES)):
        print(f"gds_fill: density {LAYER_NAMES[number]} {density:.1f}% of the die after fill")

save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)

# base-layer fill alone, as a cell of its own
base = db.Layout()
base.dbu = dbu
base_cell = base.create_cell(f"{args.top}_base_fill")
for key in ((1, 22), (5, 22)):
    base_cell.shapes(base.layer(*key)).insert(regions[key])
base.write(args.base_out, save_options)
