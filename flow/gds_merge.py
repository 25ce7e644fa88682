# ------------------------------------------------------------------
# gds_merge.py    final DEF streamed to GDS with kit cells
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
parser.add_argument("--black-box", nargs="*", default=[], help="masters with no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, so
# they are given here in full instead.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_merge: the DEF gave {len(tops)} top cells")
top = tops[0]

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

library = db.Layout()
for path in args.gds:
    library.read(path)

# The DEF reader draws each master from its LEF. That drawing is replaced
# by the kit's own layout, and black boxes are left empty so that checks
# take them by their LEF pins.
missing = []
merged = 0
for cell in list(layout.each_cell()):
    name = cell.name
    if cell.cell_index() == top.cell_index() or name not in macros:
        continue
    cell.clear()
    if name in args.black_box:
        print(f"gds_merge: {name} left empty as a black box")
        continue
    source = library.cell(name)
    if source is None:
        missing.append(name)
        continue
    cell.copy_tree(source)
    merged += 1

if missing:
    sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)))

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds_merge: {merged} cell layouts merged into {top.name}, written to {args.out}")
