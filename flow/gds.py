import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths in the .lyt count from the DEF's folder, and a missing technology LEF drops every via with only a
# warning, so the LEFs are given here with absolute paths.
config.lef_files = lefs.split()
config.read_lef_with_def = False
if layer_map:
    config.map_file = layer_map

# ROUTED BLOCK
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
via_cells = 0
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        via_cells += 1
    else:
        cell.clear()
if via_cells == 0:
    sys.exit("no via cells were read from the DEF")

# CELL LAYOUTS
for path in gds_files.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
errors = []
for cell in streamed.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
if errors:
    sys.exit("\n".join(errors[:20]))

streamed.write(out)
print(f"wrote {out}: {streamed.cells()} cells, {via_cells} via cells")
