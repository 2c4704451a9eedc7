import re
import sys

import pya

# Variables come from klayout -rd: def_file, gds_file, tech_file, library_list, allow_empty, top.
# The library list has a LEF or GDS file on each line.
with open(library_list) as listing:
    library = listing.read().split()
lef_files = [name for name in library if name.endswith(".lef")]
cell_gds_files = [name for name in library if name.endswith(".gds")]

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# LEF paths in the technology file count from the DEF's folder, so they are named here in full.
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds_files:
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge_gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)
merged.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
