# Close TopMetal2 in the abstract of ircr everywhere but the chip's strap corridors
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Add a TopMetal2 obstruction outside the corridors to a block's LEF.")
parser.add_argument("lef")
parser.add_argument("--out", required=True)
parser.add_argument("--macro", default="ircr")
parser.add_argument("--corridor-fractions", type=float, nargs="+", required=True)
parser.add_argument("--corridor-width", type=float, required=True)
args = parser.parse_args()

text = open(args.lef).read()
body = re.search(rf"^MACRO {args.macro}\n(.*?)^END {args.macro}\n", text, re.M | re.S)
if not body:
    sys.exit(f"error: no MACRO {args.macro} in {args.lef}")
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body.group(1), re.M)
if not size:
    sys.exit(f"error: MACRO {args.macro} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
if re.search(r"^\s*LAYER TopMetal2 ;", body.group(1), re.M):
    sys.exit(f"error: MACRO {args.macro} already has TopMetal2 shapes; the corridors would not be free")

# Strips between the corridors, in LEF microns on the 1 nm grid
edges = [0.0]
for fraction in sorted(args.corridor_fractions):
    centre = fraction * width
    edges += [centre - args.corridor_width / 2, centre + args.corridor_width / 2]
edges.append(width)
strips = [(round(left, 3), round(right, 3)) for left, right in zip(edges[::2], edges[1::2])]
if any(right <= left for left, right in strips):
    sys.exit(f"error: corridors overlap or leave the die: {strips}")

lines = ["    LAYER TopMetal2 ;"] + [f"     RECT  {left:g} 0 {right:g} {height:g} ;" for left, right in strips]
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body.group(1), re.M | re.S)
if obstruction:
    start = body.start(1) + obstruction.end(1)
    text = text[:start] + "\n".join(lines) + "\n" + text[start:]
else:
    start = body.end(1)
    text = text[:start] + "  OBS\n" + "\n".join(lines) + "\n  END\n" + text[start:]

with open(args.out, "w") as handle:
    handle.write(f"# TopMetal2 closed outside the strap corridors by flow/abstract_obs.py\n{text}")
for left, right in strips:
    print(f"TopMetal2 closed from x {left:g} to {right:g} um")
