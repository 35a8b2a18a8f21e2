"""Measures the kit's TM2.bR on a GDS of ircr, fill and the chip's straps in the corridors included."""
# Run as: python3 scripts/check_tm2_spacing.py GDS --corridor-fractions F... --corridor-width UM --corridor-clearance UM

import argparse
import sys

import klayout.db as db

# The kit's TM2.bR: a TopMetal2 line wider than 5 um that runs beside another for
# more than 50 um keeps 5 um from it.
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

TOPMETAL2 = 134
PURPOSES = (0, 2, 22)
DIE = (189, 4)


def region_of(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is not None:
        region.insert(cell.begin_shapes_rec(index))
    return region


def at(box, dbu):
    return f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="ircr")
    parser.add_argument("--corridor-fractions", type=float, nargs="+", required=True)
    parser.add_argument("--corridor-width", type=float, required=True)
    parser.add_argument("--corridor-clearance", type=float, required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    # The die is the top cell's own outline
    die_index = layout.find_layer(*DIE)
    outlines = [shape.bbox() for shape in top.shapes(die_index).each()] if die_index is not None else []
    if len(outlines) != 1:
        print(f"FAIL expected one die outline on {DIE[0]}/{DIE[1]} in {args.top}, found {len(outlines)}")
        return 1
    die = outlines[0]

    # Every TopMetal2 shape: drawing, pins and fill
    metal = db.Region()
    for purpose in PURPOSES:
        metal += region_of(layout, top, TOPMETAL2, purpose)
    metal.merge()
    half = units(WIDE_UM / 2)
    wide = metal.sized(-half).sized(half).merged()

    # The chip's straps, each taken as wide as its corridor and as tall as the die
    corridors = []
    for fraction in args.corridor_fractions:
        centre = die.left + int(round(fraction * die.width()))
        half_width = units(args.corridor_width / 2)
        corridors.append(db.Box(centre - half_width, die.bottom, centre + half_width, die.top))

    passed = failed = 0

    def judge(name, faults):
        nonlocal passed, failed
        if faults:
            failed += 1
            print(f"FAIL {name}: {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else ""))
        else:
            passed += 1

    # Wide TopMetal2 of the block against all other TopMetal2
    for line in wide.each():
        own = db.Region(line)
        others = metal.not_interacting(own)
        pairs = own.separation_check(others, units(SPACE_UM), False, db.Metrics.Projection, None, units(RUN_UM) + 1)
        judge(f"wide TopMetal2 at {at(line.bbox(), dbu)}",
              [f"{pair.distance() * dbu:.2f} um from the edge at {at(pair.second.bbox(), dbu)}" for pair in pairs.each()])
    print(f"{wide.count()} TopMetal2 shapes of the block wider than {WIDE_UM:g} um")

    for box in corridors:
        strap = db.Region(box)
        name = f"corridor {at(box, dbu)}"

        # A strap filling its corridor, against the block's TopMetal2 by the kit's rule
        pairs = strap.separation_check(metal, units(SPACE_UM), False, db.Metrics.Projection, None, units(RUN_UM) + 1)
        inside = metal & strap
        judge(f"{name}, TM2.bR", [f"block TopMetal2 inside it at {at(shape.bbox(), dbu)}" for shape in inside.each()]
              + [f"{pair.distance() * dbu:.2f} um from the edge at {at(pair.second.bbox(), dbu)}" for pair in pairs.each()])

        # The corridor's own clearance, which holds for a neighbour of any length
        clear = db.Region(box.enlarged(units(args.corridor_clearance) - 1, 0))
        near = metal.interacting(clear)
        judge(f"{name}, {args.corridor_clearance:g} um clearance",
              [f"a shape at {at(shape.bbox(), dbu)}" for shape in near.each()])

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
