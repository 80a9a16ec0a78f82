"""GDS stream of the final layout"""

import sys

import klayout.db as db

definition, output, technology, layer_map, design = sys.argv[1:6]
lefs = sys.argv[6].split()
cell_streams = sys.argv[7].split()

# Read the DEF with the kit's LEFs and layer map
print(f"streaming {definition}")
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {definition}")

# Replace the LEF abstracts with the kit's cell and macro layouts
# Keep the via cells that the DEF reader made from the LEF's vias
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()
for stream in cell_streams:
    print(f"merging {stream}")
    layout.read(stream)

# Copy the design alone into the output, and fail on a placed cell or macro without layout
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.name in abstracts and cell.is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"cells without layout: {empty[:10]}, orphan cells: {orphans[:10]}")
result.write(output)
print(f"wrote {output} with {result.cells()} cells")
