import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF out to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", required=True,
                    help="technology LEF first, then the cells' LEFs")
parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
parser.add_argument("cell_gds", nargs="+")
args = parser.parse_args()

# READER SETTINGS
# The technology's own LEF list counts from the DEF's folder, and a DEF read from elsewhere would lose
# its vias, so the LEFs are named by their full paths. The cells' LEFs give only sizes and origins, which
# place mirrored instances: each cell is an instance of its layout in the kit's GDS, never drawn from LEF.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.cell_gds]
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELLS WITHOUT A LAYOUT
# The SRAM has no layout in the kit, so it stays an empty cell that sign-off treats as a black box.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty() and not cell.is_ghost_cell():
        continue
    if allowed and allowed.fullmatch(cell.name):
        cell.ghost_cell = False
        print("black box: %s" % cell.name)
    else:
        missing.append(cell.name)
if missing:
    print("cells without a layout: %s" % " ".join(sorted(missing)))
    sys.exit(1)

orphans = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
for name in orphans:
    layout.delete_cell(layout.cell(name).cell_index())

# The stream carries no time stamps, so that the same layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
instances = sum(1 for _ in top.each_inst())
print("wrote %s: top %s, %d instances, %d cells" % (args.out, top.name, instances, layout.cells()))
