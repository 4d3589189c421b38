"""Streams 6_final.def to 6_final.gds with the kit's layer map and the cells' and macros' GDS."""
import os
import re
import shutil
import sys

import klayout.db as kdb

flow_dir = sys.argv[1]
views = {"lef": [], "gds": [], "map": [], "top": []}
for line in open(os.path.join(flow_dir, "6_final.views.txt")):
    kind, value = line.split(None, 1)
    views[kind].append(value.strip())
top_name = views["top"][0]

# run-time copy of the layer map
kit_dir = os.path.join(flow_dir, "kit")
os.makedirs(kit_dir, exist_ok=True)
layer_map = os.path.abspath(shutil.copy(views["map"][0], kit_dir))

options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = layer_map
config.lef_files = views["lef"]
config.read_lef_with_def = True
config.produce_net_names = True
config.produce_inst_names = True
config.produce_cell_outlines = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_fills = True
config.produce_labels = True
config.produce_lef_labels = True

layout = kdb.Layout()
layout.read(os.path.join(flow_dir, "6_final.def"), options)
top = layout.cell(top_name)

# LEF abstracts give way to the GDS of the cells and macros; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in views["gds"]:
    layout.read(path)

merged = kdb.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    # the SRAMs' bit-cell kit holds placeholder cells that are empty by design
    if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name):
        print(f"error: cell {cell.name} has no GDS")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds.py: {errors} errors, no GDS written")

output = os.path.join(flow_dir, "6_final.gds")
merged.write(output + ".tmp.gds")
os.replace(output + ".tmp.gds", output)
print(f"gds.py: wrote {output}")
