#!/usr/bin/env python3
"""TopMetal2 on the block's GDS: no shape at all, and the kit's TM2.bR spacing measured."""

import json
import os
import sys
import xml.etree.ElementTree as ElementTree

RULE = "TM2.bR"


def fail(message):
    print(f"topmetal2: FAIL ({message})")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"no klayout module in {sys.executable}: {error}")

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
tech = f"{pdk}/ihp-sg13g2/libs.tech/klayout/tech"
gds = sys.argv[1] if len(sys.argv) > 1 else "build/dmap_100mhz/6_final.gds"
for path in (gds, f"{tech}/sg13g2.lyp", f"{tech}/drc/rule_decks/sg13g2_tech_default.json"):
    if not os.path.isfile(path):
        fail(f"missing {path}")

# layer numbers from the kit's layer properties
layers = {}
for entry in ElementTree.parse(f"{tech}/sg13g2.lyp").getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = entry.findtext("source") or ""
    if name.startswith("TopMetal2.") or name == "IND.drawing":
        layer, datatype = source.split("@")[0].split("/")
        layers[name] = (int(layer), int(datatype))
if "TopMetal2.drawing" not in layers or "IND.drawing" not in layers:
    fail(f"TopMetal2.drawing or IND.drawing not found in {tech}/sg13g2.lyp")

# rule values from the kit's DRC defaults
with open(f"{tech}/drc/rule_decks/sg13g2_tech_default.json", encoding="utf-8") as handle:
    rules = json.load(handle)["drc_rules"]
try:
    space = float(rules["TM2_bR"])
    wide = float(rules["TM2_bR_w"])
    run_length = float(rules["TM2_bR_cr"])
except KeyError as error:
    fail(f"rule value {error} not in the kit's DRC defaults")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu


def layer_index(name):
    layer, datatype = layers[name]
    return layout.find_layer(layer, datatype)


# every shape on a TopMetal2 layer, texts and pins included
shapes = {}
for name in sorted(layers):
    if not name.startswith("TopMetal2."):
        continue
    index = layer_index(name)
    count = 0
    if index is not None:
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            count += 1
            found.next()
    shapes[name] = count
total = sum(shapes.values())

# TM2.bR as the kit's deck states it: the wide parts are what survives an opening
# by half the width, and the space is measured from them to all TopMetal2 over a
# parallel run of more than the limit.
def region(name):
    index = layer_index(name)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


metal = region("TopMetal2.drawing")
half = round(wide / 2 / dbu)
wide_parts = (metal - region("IND.drawing")).sized(-half).sized(half)
# Each wide part lies on its own metal, whose edges shield every neighbour from it, so the
# check runs unshielded.
pairs = metal.separation_check(wide_parts, round(space / dbu), False, db.Metrics.Euclidian, None,
                               round((run_length + 0.001) / dbu), None, False)
violations = pairs.count()

print(f"topmetal2: {gds}, top cell {top.name}, dbu {dbu}")
for name, count in shapes.items():
    if count:
        print(f"  {name}: {count} shapes")
print(f"  {RULE}: {metal.count()} TopMetal2 polygons, {wide_parts.count()} wider than {wide} um, "
      f"{violations} spaced below {space} um over a run of more than {run_length} um")
for pair in list(pairs.each())[:10]:
    box = pair.bbox().to_dtype(dbu)
    print(f"  {RULE} at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}), "
          f"{pair.distance() * dbu:.3f} um")

if total or violations:
    fail(f"{total} shapes on TopMetal2, {violations} {RULE} violations")
print(f"topmetal2: PASS (no TopMetal2 shape, {violations} {RULE} violations)")
