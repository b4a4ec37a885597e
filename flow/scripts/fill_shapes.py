# Metal fill shapes of a filled GDS
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

started = time.time()
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def say(text):
    print(f"fill_shapes: {time.time() - started:5.0f} s  {text}", flush=True)


def fail(text):
    print(f"fill_shapes: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"missing setting, pass -rd {name}=...")
    return value


input_path = setting("input")
output_path = setting("output")
layer_map = setting("layer_map")

# read the layer map
if not os.path.isfile(layer_map):
    fail(f"layer map {layer_map} not found")
numbers = {}
for node in ElementTree.parse(layer_map).iter("properties"):
    name = (node.findtext("name") or "").strip()
    match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (node.findtext("source") or "").strip())
    if name and match:
        numbers[name] = (int(match[1]), int(match[2]))
missing = [metal for metal in METALS if f"{metal}.filler" not in numbers]
if missing:
    fail(f"layer map {layer_map} lacks {', '.join(missing)} filler")

# read the layout
if not os.path.isfile(input_path):
    fail(f"input {input_path} not found")
say(f"reading {input_path}")
layout = pya.Layout()
layout.read(input_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"input has {len(tops)} top cells, expected one")
top = tops[0]
die = top.bbox()

# write every fill rectangle in database units
# Fill is drawn as rectangles by both fill steps, so any other polygon is cut
# into rectangles rather than dropped.
empty = []
with open(output_path, "w") as out:
    out.write(f"DBU {layout.dbu:g}\n")
    for metal in METALS:
        index = layout.find_layer(*numbers[f"{metal}.filler"])
        region = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
        count = 0
        for polygon in region.each():
            boxes = [polygon.bbox()] if polygon.is_box() else \
                [part.bbox() for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)]
            for box in boxes:
                if not die.contains(box.p1) or not die.contains(box.p2):
                    fail(f"{metal} fill {box} lies outside the layout {die}")
                out.write(f"{metal} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
        say(f"{metal}: {count} rectangles, {region.area() * layout.dbu ** 2:.0f} um2")
        if count == 0:
            empty.append(metal)
    out.write("END\n")

# Every metal carries fill after the GDS step, so an empty one means the
# stream was not filled.
if empty:
    fail(f"no fill on {', '.join(empty)} in {input_path}")
say(f"wrote {output_path}")
