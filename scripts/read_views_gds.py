import sys

import klayout.db as db

gds, kit = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
names = ", ".join(cell.name for cell in tops)
if len(tops) != 1 or tops[0].name != "braintree_hsc":
    print(f"FAIL GDS top cell: {names or 'none'} instead of braintree_hsc alone")
    sys.exit(1)
top = tops[0]
print(f"pass GDS top cell: braintree_hsc, over {layout.cells() - 1} other cells")

box = top.dbbox()
print(f"figure GDS outline {box.width():.3f} x {box.height():.3f} um, from ({box.left:.3f}, {box.bottom:.3f}), "
      f"database unit {layout.dbu * 1000:g} nm")

# LAYERS
# Shapes are counted in the top cell alone, where the routing, the grid and the pin labels are.
used = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    own = top.shapes(index).size()
    if own:
        used.append(f"{info.layer}/{info.datatype} {own}")
print(f"figure GDS layers with shapes in braintree_hsc (layer/datatype count): {', '.join(used)}")
print(f"figure GDS layers in the whole layout: {len(layout.layer_indexes())}")
if kit == "sg13g2":
    topmetal2 = [index for index in layout.layer_indexes() if layout.get_info(index).layer == 134]
    drawn = sum(top.begin_shapes_rec(index).at_end() is False for index in topmetal2)
    if drawn:
        print("FAIL GDS TopMetal2: shapes on layer 134, which the chip owns")
    else:
        print("pass GDS TopMetal2: nothing on layer 134")
