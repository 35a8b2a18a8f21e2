"""Mask layers whose flattened geometry differs between two GDS files of one top cell."""
# Run as: $PYTHON_EXE scripts/mask_changes.py BEFORE.gds AFTER.gds --out REPORT.txt [--top ircr] [--threads 4]

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# Listed in every report, present or not
STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

# Property key that carries a text's string through the XOR
STRING = 1


def fail(message):
    sys.exit(f"error: {message}")


def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        fail(f"cannot read layer properties {path}: {problem}")
    names = {}
    for entry in root.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        fail(f"no named layers in {path}")
    return names


def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        fail(f"cannot read {path}: {problem}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


def flat_counts(layout, top):
    """{(layer, datatype): (shapes, texts)} as the flattened top cell holds them."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * instance.size()

    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = texts = 0
        for index, count in placements.items():
            container = layout.cell(index).shapes(layer)
            total = container.size()
            if total:
                labels = sum(1 for _ in container.each(db.Shapes.STexts))
                shapes += (total - labels) * count
                texts += labels * count
        counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="ircr")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--layer-properties", help="KLayout .lyp file that names the layers")
    args = parser.parse_args()
    if args.threads < 1 or args.tile <= 0:
        fail("--threads and --tile must be positive")
    started = time.time()

    # A failed run must not leave an older report behind
    if os.path.exists(args.out):
        os.remove(args.out)

    # Layer names
    properties = args.layer_properties
    if properties is None:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set and no --layer-properties was given")
        properties = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
    names = layer_names(properties)

    def name(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    def layer_name(layer):
        found = sorted(value for (number, _), value in names.items() if number == layer)
        return found[0].split(".")[0] if found else str(layer)

    # Layouts and flat counts
    sides = [load(args.before, args.top), load(args.after, args.top)]
    dbu = min(layout.dbu for layout, _ in sides)
    counts = [flat_counts(layout, top) for layout, top in sides]
    keys = sorted(set(counts[0]) | set(counts[1]))
    stack = {number for (number, _), value in names.items() if value.split(".")[0] in STACK}

    def count(side, key):
        return counts[side].get(key, (0, 0))

    # Flat texts, kept alive until the tiles are done
    texts = {}
    for key in keys:
        if count(0, key)[1] or count(1, key)[1]:
            texts[key] = []
            for layout, top in sides:
                layer = layout.find_layer(*key)
                collection = db.Texts(top.begin_shapes_rec(layer)) if layer is not None else db.Texts()
                if layout.dbu != dbu:
                    collection = collection.transformed(db.ICplxTrans(layout.dbu / dbu))
                texts[key].append(collection)
    loaded = time.time()

    # Polygons are merged before the XOR, so a shape cut in two or drawn twice is no difference.
    # Texts become small boxes that carry their string, and only a box of the same string cancels.
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    processor.frame = sides[0][1].dbbox() + sides[1][1].dbbox()
    empty = db.Region()
    shape_xor, text_xor, script = {}, {}, []
    for number, key in enumerate(keys):
        if count(0, key)[0] or count(1, key)[0]:
            for side, (layout, top) in zip("ab", sides):
                layer = layout.find_layer(*key)
                processor.input(f"{side}{number}", top.begin_shapes_rec(layer) if layer is not None else empty)
            shape_xor[key] = db.Region()
            processor.output(f"x{number}", shape_xor[key])
            script.append(f"_output(x{number}, a{number} ^ b{number})")
        if key in texts:
            processor.input(f"s{number}", texts[key][0])
            processor.input(f"t{number}", texts[key][1])
            text_xor[key] = db.Region()
            processor.output(f"y{number}", text_xor[key])
            constraint = "PropertyConstraint.SamePropertiesConstraint"
            script.append(f"var p{number} = s{number}.polygons(1, {STRING}); "
                          f"var q{number} = t{number}.polygons(1, {STRING}); "
                          f"_output(y{number}, p{number}.not(q{number}, {constraint}) + "
                          f"q{number}.not(p{number}, {constraint}), false)")
    if script:
        processor.queue("; ".join(script))
        try:
            processor.execute("Mask layer XOR")
        except RuntimeError as problem:
            fail(f"tiled XOR failed: {problem}")
    compared = time.time()

    # Table rows, grouped by layer number
    rows, changed = [], []
    for layer in sorted({key[0] for key in keys} | stack):
        differing = []
        for key in (key for key in keys if key[0] == layer):
            before, after = count(0, key), count(1, key)
            label = (f"{key[0]}/{key[1]}", name(key))
            purpose = name(key).split(".", 1)[1] if "." in name(key) else str(key[1])
            if key in shape_xor:
                region = shape_xor[key]
                # Tiles clip the XOR into disjoint pieces, so their areas add up without a merge.
                region.merged_semantics = False
                same = region.is_empty()
                if not same:
                    where = f"within {region.bbox().to_dtype(dbu)}"
                elif before[0] != after[0]:
                    where = "merged geometry equal, counts differ"
                else:
                    where = ""
                rows.append(label + ("shapes", str(before[0]), str(after[0]),
                                     f"{region.area() * dbu * dbu:.3f}", "same" if same else "differs", where))
                if not same:
                    differing.append(purpose)
            if key in text_xor:
                # A text on a tile edge is seen by both tiles
                moved = sorted({(polygon.properties().get(STRING, ""), polygon.bbox().center().x,
                                 polygon.bbox().center().y) for polygon in text_xor[key].each()})
                same = not moved and before[1] == after[1]
                where = ""
                if moved:
                    where = f"first '{moved[0][0]}' at ({moved[0][1] * dbu:.3f}, {moved[0][2] * dbu:.3f})"
                rows.append(label + ("texts", str(before[1]), str(after[1]), f"{len(moved)} texts",
                                     "same" if same else "differs", where))
                if not same:
                    differing.append(f"{purpose} labels")
            if key not in shape_xor and key not in text_xor:
                rows.append(label + ("empty", "0", "0", "0.000", "same", ""))
        if not any(key[0] == layer for key in keys):
            rows.append((str(layer), layer_name(layer), "absent", "0", "0", "0.000", "same", "on neither side"))
        rows.append((str(layer), layer_name(layer), "layer", "", "", "", "changed" if differing else "unchanged",
                     ", ".join(differing)))
        rows.append(None)
        if differing:
            changed.append(f"{layer_name(layer)}({layer}: {', '.join(differing)})")
    finished = time.time()

    # Report
    heading = ("layer", "name", "kind", "before", "after", "XOR um^2", "result", "")
    widths = [max(len(row[column]) for row in [heading] + [row for row in rows if row]) for column in range(7)]

    def line(row):
        cells = [row[column].rjust(widths[column]) if 3 <= column <= 5 else row[column].ljust(widths[column])
                 for column in range(7)]
        return ("  ".join(cells) + "  " + row[7]).rstrip()

    lines = [f"before: {os.path.abspath(args.before)}",
             f"after:  {os.path.abspath(args.after)}",
             f"top cell {args.top} flattened, dbu {dbu:g} um, tiles of {args.tile:g} um, threads {args.threads}",
             "",
             line(heading)]
    lines += [line(row) if row else "" for row in rows]
    lines.append(f"changed mask layers: {' '.join(changed) or 'none'}")
    lines.append("")
    lines.append("Before and after count the flattened shapes. Polygons are merged per layer and datatype before")
    lines.append("the XOR. Texts are compared by string and position, and their XOR column counts the texts that")
    lines.append("have no match on the other side.")
    lines.append(f"run time {finished - started:.1f} s: read, count and flatten texts {loaded - started:.1f} s, "
                 f"tiled XOR {compared - loaded:.1f} s, report {finished - compared:.1f} s")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"{lines[-6]}\n{lines[-1]}\nreport in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
