import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks, each named as its cell")
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, so a DEF elsewhere would lose
# its vias with only a warning. The LEFs are given in full here.
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# A master missing from the LEFs becomes an empty stand-in, and a mirrored instance of it lands
# a whole width off, so every master must have come with its outline.
unknown = sorted(layout.cell(cell).name for cell in top.each_child_cell() if layout.cell(cell).bbox().empty())
if unknown:
    sys.exit(f"gds: no LEF outline for {len(unknown)} masters, for example {unknown[:10]}")

# cells come from their own layouts; the DEF's vias and fill stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

# A block's layout fills its cell only. The cells inside it that the top already holds (the kit's
# cells, and vias, whose names carry their sizes and cut arrays) are the top's, so that none is
# doubled.
blocks = db.LoadLayoutOptions()
blocks.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
placed = set(top.each_child_cell())
for gds in args.blocks:
    block = db.Layout()
    block.read(gds)
    name = block.top_cell().name
    cell = layout.cell(name)
    if cell is None or cell.cell_index() not in placed:
        sys.exit(f"gds: {gds} holds {name}, which the design does not place")
    cell.ghost_cell = True
    layout.read(gds, blocks)

missing = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not any(fnmatch.fnmatch(child.name, pattern) for pattern in args.allow_empty):
        missing.append(child.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, for example {sorted(missing)[:10]}")

# write the top and what it uses, nothing else from the cell libraries
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(args.out)
print(f"gds: wrote {args.out} with {result.cells()} cells")
