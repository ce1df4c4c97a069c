import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' LEFs")
parser.add_argument("--gds", action="append", required=True, help="layouts of the standard cells and macros")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with its LEFs
# Every LEF is named by an absolute path and none is looked up beside the DEF: a LEF that the reader
# cannot find costs the GDS its vias with only a warning.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), os.path.basename(config.map_file))
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

# cell layouts
# Each library layout replaces the abstract that the LEF gave its cell.
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, gds_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every instance but the router's vias needs a drawn layout.
undrawn = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name not in drawn and not name.startswith(config.via_cellname_prefix):
        undrawn.add(name)
if undrawn:
    sys.exit(f"gds_merge: no layout for {len(undrawn)} cells, such as {sorted(undrawn)[:5]}")

save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"gds_merge: {args.out} with {top.child_instances()} instances under {args.top}")
