# Activ, GatPoly and metal fill of ircr, in tiles
import argparse
import collections
import dataclasses
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# Kit layer numbers
ACTIV, GATPOLY, CONT, NSD, METAL1, METAL2, PSD = 1, 5, 6, 7, 8, 10, 14
TRANS, SALBLOCK, METAL3, NWELL, NBULAY, PWELL = 26, 28, 30, 31, 32, 46
METAL4, METAL5, TOPMETAL1, TOPMETAL2, NOMETFILLER, PRBOUNDARY = 50, 67, 126, 134, 160, 189
DRAWING, PIN, BLOCK, FILL, NOFILL, SLIT, OUTLINE = 0, 2, 21, 22, 23, 24, 4
LEF_LAYERS = {"Metal1": METAL1, "Metal2": METAL2, "Metal3": METAL3, "Metal4": METAL4, "Metal5": METAL5,
              "TopMetal1": TOPMETAL1, "TopMetal2": TOPMETAL2}


@dataclasses.dataclass
class Layer:
    name: str
    number: int
    # Fill shapes as (width, height) in um, largest first
    shapes: list
    # Space between fill shapes, and from the die edge
    space: float
    # (layer, datatype, distance in um) that the fill keeps away from
    keepouts: list
    corridors: bool = False


def metal(name, number, shapes, space, distance, trans=1.0, corridors=False):
    keepouts = [(number, DRAWING, distance), (number, PIN, distance), (number, NOFILL, 0.0), (number, SLIT, distance),
                (NOMETFILLER, DRAWING, 0.0), (TRANS, DRAWING, trans)]
    return Layer(name, number, shapes, space, keepouts, corridors)


parser = argparse.ArgumentParser(description="Add fill to a streamed layout of ircr.")
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="ircr")
parser.add_argument("--macro-dir", required=True, help="folder with the SRAM macros' lef/")
parser.add_argument("--corridor-fractions", type=float, nargs="+", required=True)
parser.add_argument("--corridor-width", type=float, required=True)
parser.add_argument("--corridor-clearance", type=float, required=True)
parser.add_argument("--tile", type=float, default=200.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--narrow-metal-fill", action="store_true",
                    help="also fill narrow gaps on Metal2 to Metal5, for a densely routed core")
args = parser.parse_args()

# Fill shapes by layer
# Sizes keep to the kit's fill rules: Activ fill 1 to 5 um wide, 0.42 apart; GatPoly fill
# 0.7 to 5 um, 0.8 apart; metal fill 1 to 5 um, 0.42 apart; top metal fill 5 to 10 um, 3 apart.
# Metal fill stands 0.5 um from wires (0.45 on Metal1), a little over the kit's 0.42.
# Metal1 reaches its 35% only with fill inside the standard-cell rows, where the 2.4 um
# shapes fit between the rails of each row.
LAYERS = [
    Layer("Activ", ACTIV, [(4.4, 4.4), (1.6, 1.6)], 0.6,
          [(ACTIV, DRAWING, 0.6), (ACTIV, PIN, 0.6), (GATPOLY, DRAWING, 1.1), (CONT, DRAWING, 1.1),
           (NWELL, DRAWING, 1.0), (NBULAY, DRAWING, 1.0), (TRANS, DRAWING, 1.0), (PWELL, BLOCK, 1.5),
           (ACTIV, NOFILL, 0.0), (PRBOUNDARY, OUTLINE, 1.0)]),
    Layer("GatPoly", GATPOLY, [(4.4, 1.0)], 0.8,
          [(ACTIV, DRAWING, 1.1), (GATPOLY, DRAWING, 1.1), (CONT, DRAWING, 1.1), (PSD, DRAWING, 1.1),
           (NSD, BLOCK, 1.1), (SALBLOCK, DRAWING, 1.1), (NWELL, DRAWING, 1.1), (NBULAY, DRAWING, 1.1),
           (TRANS, DRAWING, 1.1), (GATPOLY, NOFILL, 0.0), (PRBOUNDARY, OUTLINE, 1.1), (ACTIV, FILL, 0.6)]),
    metal("Metal1", METAL1, [(4.0, 4.0), (2.0, 2.4), (1.0, 2.4), (1.0, 1.0)], 0.5, 0.45),
    metal("Metal2", METAL2, [(2.6, 2.6), (1.2, 1.2)], 0.5, 0.5),
    metal("Metal3", METAL3, [(2.6, 2.6), (1.2, 1.2)], 0.5, 0.5),
    metal("Metal4", METAL4, [(2.6, 2.6), (1.2, 1.2)], 0.5, 0.5),
    metal("Metal5", METAL5, [(2.6, 2.6), (1.2, 1.2)], 0.5, 0.5),
    metal("TopMetal1", TOPMETAL1, [(5.0, 10.0), (5.0, 5.0)], 3.1, 3.1, 4.9),
    metal("TopMetal2", TOPMETAL2, [(5.0, 10.0), (5.0, 5.0)], 3.1, 3.1, 4.9, corridors=True),
]

# A densely routed core leaves Metal2 and Metal3 gaps too narrow for the squares. Strips 1 um
# wide along each layer's routing direction, and 1 um squares, fill them, 0.45 um from the
# wires and from each other, still over the kit's 0.42.
if args.narrow_metal_fill:
    vertical = {"Metal2": True, "Metal3": False}
    for index, layer in enumerate(LAYERS):
        if layer.name in vertical:
            strip = (1.0, 2.6) if vertical[layer.name] else (2.6, 1.0)
            LAYERS[index] = metal(layer.name, layer.number, [(2.6, 2.6), strip, (1.2, 1.2), (1.0, 1.0)], 0.45, 0.45)

# Layout, die and macros
started = time.time()
layout = db.Layout()
layout.read(args.gds)
dbu = layout.dbu
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: no cell {args.top} in {args.gds}")


def units(value):
    return int(round(value / dbu))


# Every fill shape lies on the kit's 5 nm drawing grid
grid = units(0.005)


def on_grid(value):
    return int(round(value / grid)) * grid


die_index = layout.find_layer(PRBOUNDARY, OUTLINE)
die_shapes = [shape.bbox() for shape in top.shapes(die_index).each()] if die_index is not None else []
if len(die_shapes) != 1:
    sys.exit(f"error: expected one die outline on {PRBOUNDARY}/{OUTLINE} in {args.top}, found {len(die_shapes)}")
die = die_shapes[0]


def obstructed_layers(lef):
    text = open(lef).read()
    found = set()
    for block in re.findall(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S):
        found |= {LEF_LAYERS[name] for name in re.findall(r"LAYER (\w+)", block) if name in LEF_LAYERS}
    return found


# A macro is a placed cell with a LEF among the SRAMs. Over it, fill leaves out Activ,
# GatPoly and every layer that its abstract obstructs. The SRAMs' wells reach 0.225 um past
# their outlines, so the whole extent of each macro is kept clear.
macros = collections.defaultdict(db.Region)
macro_cells = set()
for instance in top.each_inst():
    lef = os.path.join(args.macro_dir, "lef", f"{instance.cell.name}.lef")
    if os.path.exists(lef):
        macro_cells.add(instance.cell_index)
        for number in obstructed_layers(lef) | {ACTIV, GATPOLY}:
            macros[number].insert(instance.bbox())
print(f"{len(macro_cells)} macro masters; layers closed over them: "
      f"{', '.join(layer.name for layer in LAYERS if layer.number in macros)}")
if not macro_cells:
    sys.exit("error: no SRAM macro found in the layout")

for layer in LAYERS:
    sizes = [units(value) for shape in layer.shapes for value in shape] + [units(layer.space) // 2]
    if any(size % grid for size in sizes):
        sys.exit(f"error: the {layer.name} fill leaves the {grid * dbu:g} um grid")

# TopMetal2 corridors of the chip's straps, widened by their clearance
corridors = db.Region()
for fraction in args.corridor_fractions:
    centre = on_grid(die.left + fraction * die.width())
    half = units(args.corridor_width / 2 + args.corridor_clearance)
    corridors.insert(db.Box(centre - half, die.bottom, centre + half, die.top))


def gather(window, number, datatype, inside_macros):
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is None:
        return region
    shapes = top.begin_shapes_rec_touching(index, window)
    if (number, datatype) == (PRBOUNDARY, OUTLINE):
        shapes.min_depth = 1
        shapes.max_depth = 1
    elif not inside_macros:
        shapes.unselect_cells(list(macro_cells))
    region.insert(shapes)
    return region


def positions(scratch, fill_cell, allowed, shape, pitch):
    """Lower left corners of the shapes that fit, each piece of the region on a pattern of its own.

    The pattern of a piece starts where the piece does, which need not be on the drawing grid,
    so the region is first shrunk by one grid step and each corner then moved down onto the grid.
    """
    scratch.fill_region(allowed.sized(-grid), fill_cell, shape, db.Vector(pitch[0], 0), db.Vector(0, pitch[1]),
                        None, None, db.Vector(), None)
    found = [db.Vector(place.disp.x // grid * grid, place.disp.y // grid * grid)
             for instance in scratch.each_inst() for place in instance.cell_inst.each_trans()]
    scratch.clear_insts()
    return found


def fill_tile(tile):
    """Fill boxes of one tile by layer: {name: [(x, y, width, height)]}."""
    scratch_layout = db.Layout()
    scratch_layout.dbu = dbu
    scratch = scratch_layout.create_cell("scratch")
    found = {}
    for layer in LAYERS:
        # Shapes inside a macro need not be read where its extent keeps the fill away
        inside_macros = layer.number not in macros
        farthest = max(distance for _, _, distance in layer.keepouts)
        margin = units(farthest + 1.0)
        reach = db.Box(*tile).enlarged(margin, margin)
        blocked = db.Region()
        for number, datatype, distance in layer.keepouts:
            if (number, datatype) == (ACTIV, FILL):
                region = db.Region([db.Box(x, y, x + width, y + height) for x, y, width, height in found["Activ"]])
            else:
                region = gather(reach, number, datatype, inside_macros)
            blocked += region.sized(units(distance))
        if layer.number in macros:
            distance = farthest if layer.number in (ACTIV, GATPOLY) else layer.keepouts[0][2]
            blocked += (macros[layer.number] & db.Region(reach)).sized(units(distance))
        if layer.corridors:
            blocked += corridors & db.Region(reach)

        # Fill keeps half its space from the tile's edges, so two tiles' fill is one space apart
        space = units(layer.space)
        inner = db.Region(die.enlarged(-space, -space)) & db.Region(db.Box(*tile).enlarged(-space // 2, -space // 2))
        free = inner - blocked
        placed = db.Region()
        boxes = []
        for number, (width, height) in enumerate(layer.shapes):
            allowed = free - placed.sized(space)
            if allowed.is_empty():
                break
            shape = db.Box(0, 0, units(width), units(height))
            fill_cell = scratch_layout.create_cell(f"{layer.name}_{number}")
            fill_cell.shapes(scratch_layout.layer(1, 0)).insert(shape)
            pitch = (shape.width() + space, shape.height() + space)
            for box in apart([shape.moved(point) for point in positions(scratch, fill_cell.cell_index(), allowed,
                                                                       shape, pitch)], space):
                placed.insert(box)
                boxes.append((box.left, box.bottom, box.width(), box.height()))
        found[layer.name] = boxes
    return found


def apart(boxes, space):
    """The boxes less those closer than space to one kept before them.

    Two pieces of a region that touch only at a corner are filled on patterns of their own,
    whose shapes can meet there.
    """
    reach = space // 2 - 1
    grown = db.Region([box.enlarged(reach, reach) for box in boxes])
    grown.merged_semantics = False
    crowded = grown.merged().interacting(grown, 2)
    if crowded.is_empty():
        return boxes
    kept, taken = [], db.Region()
    for box in boxes:
        zone = db.Region(box.enlarged(reach, reach))
        if not crowded.interacting(zone).is_empty():
            if not taken.interacting(zone).is_empty():
                continue
            taken.insert(box.enlarged(reach, reach))
        kept.append(box)
    return kept


tile = units(args.tile)
tiles = [(x, y, min(x + tile, die.right), min(y + tile, die.top))
         for x in range(die.left, die.right, tile) for y in range(die.bottom, die.top, tile)]
print(f"{len(tiles)} tiles of {args.tile:.0f} um on {args.threads} threads")

# Workers inherit the layout through fork
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    results = pool.map(fill_tile, tiles, chunksize=1)

# Fill on the kit's filler purpose, in the top cell
die_area = die.area()
for layer in LAYERS:
    shapes = top.shapes(layout.layer(layer.number, FILL))
    count = area = 0
    for result in results:
        for x, y, width, height in result[layer.name]:
            shapes.insert(db.Box(x, y, x + width, y + height))
            count += 1
            area += width * height
    print(f"{layer.name:10s} {count:8d} fill shapes, {100.0 * area / die_area:5.2f}% of the die")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out} in {time.time() - started:.0f} s")
