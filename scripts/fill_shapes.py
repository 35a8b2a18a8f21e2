# Metal fill of the filled GDS as boxes that the layout tool can draw
import argparse
import sys

import klayout.db as db

# Kit layer numbers, and the purpose that the fill is drawn on
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL = 22

parser = argparse.ArgumentParser(description="Write the metal fill of a filled GDS, one box a line.")
parser.add_argument("gds")
parser.add_argument("--top", default="ircr")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: no cell {args.top} in {args.gds}")
if abs(layout.dbu - 0.001) > 1e-9:
    sys.exit(f"error: the GDS unit is {layout.dbu} um, and the boxes are written in nm")

# Fill lies in the top cell alone
counts = {}
with open(args.out, "w") as out:
    out.write(f"# metal fill of {args.top} in {args.gds}, in nm: layer x1 y1 x2 y2\n")
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL)
        counts[name] = 0
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_box():
                sys.exit(f"error: a {name} fill shape is not a box: {shape}")
            box = shape.box
            out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            counts[name] += 1

for name, count in counts.items():
    print(f"{name:10s} {count:8d} fill boxes")
lower = [name for name in list(METALS)[:5] if counts[name] == 0]
if lower:
    sys.exit(f"error: no fill on {', '.join(lower)} in {args.gds}")
print(f"wrote {sum(counts.values())} boxes to {args.out}")
