# Stream a DEF of ircr with the kit's cell and SRAM layouts into one GDS
import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a placed or routed DEF with the cell and macro layouts into a GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--cell-gds", required=True)
parser.add_argument("--macro-dir", required=True, help="folder with lef/ and gds/ of the SRAM macros")
parser.add_argument("--top", default="ircr")
args = parser.parse_args()
started = time.time()

# Masters and counts placed in the DEF
text = open(args.def_file).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
placed = re.findall(r"^\s*- \S+ (\S+)", components, re.M)
masters = set(placed)
print(f"{args.def_file}: {len(placed)} components of {len(masters)} masters")

cell_layout = db.Layout()
cell_layout.read(args.cell_gds)
macros = sorted(master for master in masters if not cell_layout.has_cell(master))
macro_lefs = [os.path.join(args.macro_dir, "lef", f"{macro}.lef") for macro in macros]
macro_gds = [os.path.join(args.macro_dir, "gds", f"{macro}.gds") for macro in macros]
missing = [path for path in macro_lefs + macro_gds if not os.path.exists(path)]
if missing:
    sys.exit(f"error: no view for masters outside the cell library: {', '.join(missing)}")
print(f"macros: {', '.join(macros)}")

# Reader options of the kit, with every path given in full
# The technology names its layer map relative to its own folder, and would read every
# LEF beside the DEF, which loses the vias of a DEF streamed from another folder.
# Its map puts pins on the pin purpose and their names on the text purpose.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.read_lef_with_def = False
config.lef_files = [args.tech_lef, args.cell_lef] + macro_lefs
config.paths_relative_to_cwd = True

# Cells and macros from their GDS, never from LEF geometry
config.macro_resolution_mode = 2
config.macro_layout_files = [args.cell_gds] + macro_gds

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None or len(layout.top_cells()) != 1:
    sys.exit(f"error: expected one top cell {args.top}, found {[cell.name for cell in layout.top_cells()]}")

# Every master is a laid-out cell, placed as often as in the DEF
faults = []
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + instance.size()
for master in sorted(masters):
    cell = layout.cell(master)
    wanted = placed.count(master)
    if cell is None or cell.is_empty() or cell.bbox().empty():
        faults.append(f"{master} has no layout")
    elif counts.get(master, 0) != wanted:
        faults.append(f"{master} placed {counts.get(master, 0)} times, DEF has {wanted}")

# Every via cell carries a cut
cut_layers = {6, 19, 29, 49, 66, 125, 133}
for cell in layout.each_cell():
    if cell.name.startswith(config.via_cellname_prefix):
        if not any(layout.get_info(index).layer in cut_layers and not cell.shapes(index).is_empty()
                   for index in layout.layer_indexes()):
            faults.append(f"via {cell.name} has no cut")

# Pins carry their names on the kit's text purpose
ports = set(re.findall(r"^\s*- (\S+) \+ NET", text[text.index("\nPINS "):text.index("\nEND PINS")], re.M))
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 25:
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
unlabelled = sorted(port.replace("\\", "") for port in ports if port.replace("\\", "") not in labels)
if unlabelled:
    faults.append(f"{len(unlabelled)} ports without a label, such as {', '.join(unlabelled[:5])}")

if faults:
    for fault in faults:
        print(f"error: {fault}")
    sys.exit(1)

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}: {len(placed)} instances, {len(ports)} ports labelled, top cell {args.top}, "
      f"in {time.time() - started:.0f} s")
