"""Streams the final DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layout from the DEF
# The LEF files are named in full, because the technology file's own list
# counts from the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

cells = db.Layout()
for path in args.cells:
    cells.read(path)

# Each placed LEF macro takes its layout from the cell GDS files. One with
# none is left empty, a black box, only where the pattern allows.
allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
placed = sorted(layout.cell(index).name for index in top.each_child_cell())
missing = []
empty = []
for name in placed:
    if name not in macros:
        continue
    cell = layout.cell(name)
    source = cells.cell(name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
    elif allow_empty and allow_empty.fullmatch(name):
        empty.append(name)
    else:
        missing.append(name)
if missing:
    sys.exit("cells without a layout: " + ", ".join(missing))

# The name may end in something other than .gds while it is written.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(args.out, save_options)
print(f"{args.out}: {len(placed)} cells placed, {len(empty)} left empty: {' '.join(empty)}")
