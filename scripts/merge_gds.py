import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a DEF to GDS with the cells' own layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

technology = db.Technology.create_technology("merge")
technology.load(args.tech)
options = technology.load_layout_options
# the technology file finds its LEFs relative to the DEF, so name them in full
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

library = set()
for gds in args.gds:
    cells = db.Layout()
    cells.read(gds)
    library.update(cell.name for cell in cells.each_cell())

masters = set()
for lef in args.lef:
    with open(lef) as text:
        masters.update(line.split()[1] for line in text if line.startswith("MACRO "))
used = {layout.cell(index).name for index in top.called_cells()} & masters
missing = sorted(name for name in used if name not in library)
empty = [name for name in missing if args.allow_empty and fnmatch.fnmatch(name, args.allow_empty)]
unknown = [name for name in missing if name not in empty]
if unknown:
    sys.exit(f"merge: no layout for {len(unknown)} cells: {' '.join(unknown[:10])}")

# the cells' abstracts give way to their layouts; the memories, which have none, stay empty
for name in used & library:
    layout.cell(name).clear()
for gds in args.gds:
    layout.read(gds)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(args.output)
print(f"merge: {len(used & library)} cell layouts, {len(empty)} cells without layout ({' '.join(empty)}), top {top.name}")
