import argparse
import fnmatch
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--block-gds", action="append", default=[], help="layout of a hardened block that the DEF places")
parser.add_argument("--black-box", action="append", default=[], help="pattern of masters without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths count from the DEF's folder, and a via whose LEF is not found is lost with a warning
# only, so the paths are given in full and the via layers are counted at the end.
tech = kdb.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# MASTERS
# Cells of LEF macros hold only their abstracts: empty them and read the cells' layouts into them
masters = set()
for lef in args.lef:
    with open(lef) as handle:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
used = [cell for cell in layout.each_cell() if cell.name in masters]
for cell in used:
    cell.clear()
for gds in args.gds:
    layout.read(gds)

# A block's layout holds the standard cells too: those drawn already stay as they are, and the block's
# own cell, still empty, takes its layout
if args.block_gds:
    for cell in used:
        if cell.is_empty():
            cell.ghost_cell = True
    block_options = kdb.LoadLayoutOptions()
    block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for gds in args.block_gds:
        layout.read(gds, block_options)

# Every master but the black boxes has drawn shapes now
empty = [cell.name for cell in used if cell.is_empty()
         and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box)]
if empty:
    sys.exit(f"stream: no layout for {', '.join(sorted(empty))}")

# Cells of the GDS files that the design does not use are dropped
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Routing reaches M6, so each cut layer up to V5 holds shapes
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55)):
    index = layout.find_layer(number, 0)
    if index is None or kdb.RecursiveShapeIterator(layout, top, index).at_end():
        sys.exit(f"stream: no {name} shapes; the LEF vias were not read")

layout.write(args.out)
print(f"stream: {args.out}, top cell {top.name}, {len(used)} masters")
