import argparse
import json
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--fault", default="")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
rule_decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")

# LAYERS AND RULE VALUES FROM THE KIT
topmetal2 = set()
drawing_layer = None
with open(os.path.join(platform, "sg13g2.map")) as layer_map:
    for line in layer_map:
        fields = line.split()
        if len(fields) >= 4 and (fields[0] == "TopMetal2" or fields[1].startswith("TopMetal2/")):
            topmetal2.add((int(fields[2]), int(fields[3])))
            if fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                drawing_layer = (int(fields[2]), int(fields[3]))
with open(os.path.join(rule_decks, "layers_def.drc")) as layers:
    found = re.search(r"^ind_drw\s*=\s*get_polygons\((\d+),\s*(\d+)\)", layers.read(), re.M)
with open(os.path.join(rule_decks, "sg13g2_tech_default.json")) as rules:
    values = json.load(rules)["drc_rules"]
if not drawing_layer or not found:
    print("FAIL TopMetal2: its layers or the inductor layer were not found in the kit's layer map and deck")
    sys.exit(1)
inductor = (int(found.group(1)), int(found.group(2)))
numbers = {number for number, _ in topmetal2}

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL TopMetal2: {len(tops)} top cells in {arguments.gds}")
    sys.exit(1)
top = tops[0]

# PLANTED DEFECTS
# Two wide parallel straps 3 um apart: drawn TopMetal2 that also breaks TM2.bR.
if arguments.fault == "topmetal2":
    um = round(1 / layout.dbu)
    layer = layout.layer(*drawing_layer)
    top.shapes(layer).insert(db.Box(0, 0, 6 * um, 60 * um))
    top.shapes(layer).insert(db.Box(9 * um, 0, 15 * um, 60 * um))
elif arguments.fault:
    print(f"FAIL unknown fault {arguments.fault}")
    sys.exit(1)

# NOTHING DRAWN
# Every datatype of the TopMetal2 layer counts, not only those in the map.
drawn = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    count = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    if count:
        drawn[f"{info.layer}/{info.datatype}"] = count
checked = ", ".join(f"{number}/{datatype}" for number, datatype in sorted(topmetal2))
failed = bool(drawn)
if drawn:
    listing = ", ".join(f"{count} on {layer}" for layer, count in sorted(drawn.items()))
    print(f"FAIL TopMetal2 drawn in {top.name}: {listing}")
else:
    print(f"pass TopMetal2: nothing drawn in {top.name} on layer {min(numbers)} ({checked} and any other datatype)")

# TM2.bR
# As in the kit's deck, TopMetal2 outside inductors that is wider than TM2_bR_w must stand TM2_bR from all
# TopMetal2 where the parallel run exceeds TM2_bR_cr. Shielding is off, because with it each wide line's own
# copy hides its neighbours and two wide straps 3 um apart passed.
space = values["TM2_bR"]
width = values["TM2_bR_w"]
run = values["TM2_bR_cr"]
drawing = db.Region(top.begin_shapes_rec(layout.layer(*drawing_layer)))
outside = drawing - db.Region(top.begin_shapes_rec(layout.layer(*inductor)))
half = round(width / 2 / layout.dbu)
wide = outside.sized(-half).sized(half)
errors = drawing.separation_check(wide, round(space / layout.dbu), False, db.Metrics.Euclidian, None,
                                  round((run + 0.001) / layout.dbu), None, False)
if drawing.is_empty():
    print(f"pass TM2.bR ({space} um beside lines over {width} um wide with over {run} um of run): "
          "no TopMetal2 is drawn, so the rule holds vacuously")
elif errors.is_empty():
    print(f"pass TM2.bR ({space} um beside lines over {width} um wide with over {run} um of run): "
          f"{drawing.count()} shapes, no violation")
else:
    failed = True
    print(f"FAIL TM2.bR ({space} um beside lines over {width} um wide with over {run} um of run): "
          f"{errors.count()} violations, first at {errors[0].bbox()}")
sys.exit(1 if failed else 0)
