"""The mask comparison must flag an added Metal4 rectangle, a moved shape and a renamed text, and nothing else."""
# Run as: $PYTHON_EXE tests/test_mask_changes.py [--gds build/ircr/final.gds]

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "mask_changes.py")

# A Metal4 drawing rectangle in um, placed over existing routing and fill
ADDED = db.DBox(1000.0, 700.0, 1012.0, 705.0)


def draw(path, variant):
    """A small ircr with a standard-cell-like child, fill and labels, altered by variant."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ircr")
    child = layout.create_cell("inverter")
    metal1 = layout.layer(8, 0)
    if variant == "split":
        child.shapes(metal1).insert(db.DBox(0, 0, 1, 2))
        child.shapes(metal1).insert(db.DBox(1, 0, 2, 2))
    else:
        child.shapes(metal1).insert(db.DBox(0, 0, 2, 2))
    shift = 0.001 if variant == "moved" else 0
    child.shapes(layout.layer(10, 0)).insert(db.DBox(0.5 + shift, 0, 0.7 + shift, 2))
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(0, 0), db.DVector(10, 0), db.DVector(0, 10), 5, 5))
    top.shapes(layout.layer(8, 22)).insert(db.DBox(60, 60, 62, 62))
    top.shapes(layout.layer(8, 25)).insert(db.DText("VDD" if variant != "renamed" else "VSS", 1, 1))
    if variant == "metal4":
        top.shapes(layout.layer(50, 0)).insert(db.DBox(20, 20, 25, 22))
    layout.write(path)


def compare(before, after, report, options=("--threads", "2", "--tile", "20")):
    result = subprocess.run([sys.executable, SCRIPT, before, after, "--out", report] + list(options),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    text = open(report).read() if os.path.exists(report) else ""
    return result.returncode, result.stdout, text


def changed_layers(report):
    return {int(match.group(1)) for match in re.finditer(r"^(\d+)\s+\S+\s+layer\s+changed\b", report, re.M)}


def xor_area(report, key):
    match = re.search(rf"^{key}\s+\S+\s+shapes\s+\d+\s+\d+\s+([\d.]+)\s+(same|differs)", report, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default=os.path.join(ROOT, "build", "ircr", "final.gds"))
    args = parser.parse_args()
    misses = []

    def expect(name, good, detail=""):
        print(f"{'ok  ' if good else 'MISS'} {name}")
        if not good:
            misses.append(name)
            print(detail)

    with tempfile.TemporaryDirectory() as folder:
        def path(name):
            return os.path.join(folder, name)

        # Small layouts
        for variant in ("base", "split", "metal4", "moved", "renamed"):
            draw(path(f"{variant}.gds"), variant)
        cases = [("a Metal1 shape cut in two", "split", set(), None),
                 ("a Metal4 rectangle of 10 um^2", "metal4", {50}, ("50/0", 10.0)),
                 ("a Metal2 line moved by one grid step in a cell placed 25 times", "moved", {10}, ("10/0", 0.1)),
                 ("a label renamed", "renamed", {8}, None)]
        for name, variant, layers, area in cases:
            status, output, report = compare(path("base.gds"), path(f"{variant}.gds"), path(f"{variant}.txt"))
            good = status == 0 and changed_layers(report) == layers
            if area:
                measured = xor_area(report, area[0])
                good = good and measured is not None and abs(measured - area[1]) < 1e-6
            expect(name, good, output + report)

        # Bad inputs
        open(path("garbage.gds"), "w").write("not a layout\n")
        for name, before, after in [("a missing file", path("base.gds"), path("absent.gds")),
                                    ("a file that is not GDS", path("garbage.gds"), path("base.gds"))]:
            status, output, report = compare(before, after, path("error.txt"))
            expect(f"{name} is an error", status != 0 and report == "", output)
        layout = db.Layout()
        layout.create_cell("other")
        layout.write(path("other.gds"))
        status, output, report = compare(path("base.gds"), path("other.gds"), path("error.txt"))
        expect("a missing top cell is an error", status != 0 and report == "", output)

        # The block itself with one Metal4 rectangle added
        if not os.path.isfile(args.gds):
            expect(f"the block's GDS {args.gds} is there", False, "build the layout first")
        else:
            layout = db.Layout()
            layout.read(args.gds)
            top = layout.cell("ircr")
            metal4 = layout.layer(50, 0)
            below = db.Region(top.begin_shapes_rec_overlapping(metal4, ADDED)) & db.Region(ADDED.to_itype(layout.dbu))
            expected = ADDED.area() - below.area() * layout.dbu ** 2
            top.shapes(metal4).insert(ADDED)
            layout.write(path("altered.gds"))
            del layout
            status, output, report = compare(args.gds, path("altered.gds"), path("altered.txt"), ())
            measured = xor_area(report, "50/0")
            print(output.strip())
            expect(f"the block with a Metal4 rectangle ({expected:.3f} um^2 of new metal)",
                   status == 0 and changed_layers(report) == {50} and measured is not None
                   and abs(measured - expected) < 1e-3, report)

    print(f"{len(misses)} missed" if misses else "all cases caught")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
