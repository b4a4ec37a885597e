# TopMetal2 wide-line spacing (TM2.bR)
#
# Usage: $PYTHON_EXE flow/checks/tm2_spacing.py [GDS] [TOP]
# GDS defaults to build/flow/results/ihp-sg13g2/chinook/base/6_final.gds and
# TOP to the layout's only top cell. TopMetal2 lines wider than 5 um need
# 5 um to a TopMetal2 neighbour that runs beside them for over 50 um. The
# layer numbers come from the kit's KLayout layer properties, and shapes
# inside IND are left out, as the kit's deck does.

import os
import re
import sys

NAME = "tm2_spacing"
DEFAULT_GDS = "build/flow/results/ihp-sg13g2/chinook/base/6_final.gds"
LAYER_FILE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
WIDTH_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SHOWN = 20


def result(passed, figure, limit):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME} {verdict} {figure} {limit}")
    sys.exit(0 if passed else 1)


def cannot_run(reason):
    print(f"{NAME}: cannot run: {reason}")
    result(False, "n/a", f"{SPACE_UM:g}")


arguments = sys.argv[1:]
gds_path = arguments[0] if len(arguments) > 0 else DEFAULT_GDS
top_name = arguments[1] if len(arguments) > 1 else None

try:
    import klayout.db as kdb
except ImportError:
    cannot_run("no klayout module; run the script with $PYTHON_EXE")
if "PDK_ROOT" not in os.environ:
    cannot_run("PDK_ROOT is not set")
layer_path = os.path.join(os.environ["PDK_ROOT"], LAYER_FILE)
for path in (gds_path, layer_path):
    if not os.path.isfile(path):
        cannot_run(f"no file {path}")

# find the layers in the kit's layer properties
with open(layer_path) as handle:
    properties = handle.read()
layers = {}
for block in re.findall(r"<properties>(.*?)</properties>", properties, re.S):
    name = re.search(r"<name>([^<]*)</name>", block)
    source = re.search(r"<source>(\d+)/(\d+)", block)
    if name and source:
        layers[name.group(1)] = (int(source.group(1)), int(source.group(2)))
for wanted in ("TopMetal2.drawing", "IND.drawing"):
    if wanted not in layers:
        cannot_run(f"{layer_path} names no layer {wanted}")
metal_layer = layers["TopMetal2.drawing"]
inductor_layer = layers["IND.drawing"]
print(f"{NAME}: TopMetal2 is {metal_layer[0]}/{metal_layer[1]}, IND {inductor_layer[0]}/{inductor_layer[1]}, "
      f"from {layer_path}")

# read the layout
layout = kdb.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    cannot_run(f"{gds_path} does not read: {error}")
if top_name is None:
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_run(f"{gds_path} has {len(tops)} top cells, name one")
    top = tops[0]
else:
    if not layout.has_cell(top_name):
        cannot_run(f"{gds_path} has no cell {top_name}")
    top = layout.cell(top_name)
dbu = layout.dbu
print(f"{NAME}: read {gds_path}, top cell {top.name}, {layout.cells()} cells")


def region(layer):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


metal = region(metal_layer).merged()
inductor = region(inductor_layer).merged()
if metal.is_empty():
    cannot_run(f"{gds_path} has no shape on TopMetal2")
print(f"{NAME}: {metal.count()} merged TopMetal2 polygons, {inductor.count()} IND polygons")

# keep the parts wider than the width limit
half_width = int(round(WIDTH_UM / 2 / dbu))
wide = (metal - inductor).sized(-half_width).sized(half_width) & metal
print(f"{NAME}: {wide.count()} polygons wider than {WIDTH_UM:g} um")

# space from the wide parts to any TopMetal2 along a run of over 50 um
# Shielding is off. With it on, as in the kit's deck, the edge of a wide line
# shields itself and a pair of wide lines passes at any space. No other shape
# fits between two edges under 5 um apart, since TM2.a and TM2.b ask for 2 um
# of width and of space.
space = int(round(SPACE_UM / dbu))
run = int(round(RUN_UM / dbu)) + 1
pairs = metal.separation_check(wide, space, False, kdb.Region.Euclidian, None, run, None, False)
places = {}
for pair in pairs.each():
    box = pair.bbox()
    key = (box.left, box.bottom, box.right, box.top)
    places[key] = (pair.distance() * dbu, pair.first.length() * dbu, pair.second.length() * dbu,
                   box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
misses = sorted(places.values())
for distance, first, second, x0, y0, x1, y1 in misses[:SHOWN]:
    print(f"{NAME}: miss: {distance:.3f} um between edges of {first:.1f} and {second:.1f} um "
          f"in ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
if len(misses) > SHOWN:
    print(f"{NAME}: {len(misses) - SHOWN} more")
print(f"{NAME}: {len(misses)} places under {SPACE_UM:g} um")
if misses:
    print(f"{NAME}: closest wide-line space {misses[0][0]:.3f} um")
result(not misses, len(misses), 0)
