import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")          # cells that the macro libraries leave empty on purpose
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DEF
# The LEF files are given by absolute path, because the technology file's own paths count from the DEF's folder and a miss only warns.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
options.lefdef_config.map_file = args.layer_map
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} has no cell {args.top}")

# REPLACE LEF VIEWS BY THE KIT'S LAYOUTS
# Cells read from LEF carry only pins and obstructions, so they are emptied and then filled from the GDS libraries, which merge by cell name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in args.gds:
    layout.read(library)

# TOP CELL ONLY
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")

final.write(args.out)
print(f"stream: {args.out} written, {sum(1 for _ in final.each_cell())} cells")
