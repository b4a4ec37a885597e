# Distance to the nearest spare group
#
# Usage: openroad -python -no_init -no_splash -exit flow/checks/spare_distance.py [DB] [REACH_UM]
# DB defaults to build/flow/results/ihp-sg13g2/chinook/base/6_final.odb and
# REACH_UM to 200. A group is every cell named spare_<group>_*, and it must
# hold a scan flop (sg13g2_sdf*) and at least two gates besides its ties.
# The distance runs from a cell's centre to the centre of the group's
# bounding box. Every standard cell counts, filler and decap included.

import math
import os
import re
import sys

NAME = "spare_distance"
DEFAULT_DB = "build/flow/results/ihp-sg13g2/chinook/base/6_final.odb"
SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")


def result(passed, figure, limit):
    verdict = "PASS" if passed else "FAIL"
    print(f"CHECK {NAME} {verdict} {figure} {limit}")
    # Leave without the interpreter's teardown, where SWIG reports leaks.
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def cannot_run(reason, limit):
    print(f"{NAME}: cannot run: {reason}")
    result(False, "n/a", limit)


arguments = sys.argv[1:]
db_path = arguments[0] if len(arguments) > 0 else DEFAULT_DB
reach_text = arguments[1] if len(arguments) > 1 else "200"
try:
    reach = float(reach_text)
except ValueError:
    cannot_run(f"reach '{reach_text}' is not a number", reach_text)

# open the database
try:
    import odb
except ImportError:
    cannot_run("no odb module; run the script with openroad -python", reach)
if not os.path.isfile(db_path):
    cannot_run(f"no database {db_path}", reach)
db = odb.dbDatabase.create()
if odb.read_db(db, db_path) is None or db.getChip() is None:
    cannot_run(f"{db_path} holds no design", reach)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"{NAME}: read {db_path} (block {block.getName()})")

# sort spares from the other cells
groups = {}
cells = []
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore():
        continue
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    match = SPARE.match(inst.getName())
    if match:
        groups.setdefault(match.group(1), []).append((inst.getName(), master.getName(), box))
    else:
        cells.append((inst.getName(), centre))
print(f"{NAME}: {len(cells)} standard cells, {len(groups)} spare groups")
if unplaced:
    cannot_run(f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}", reach)
if not groups:
    cannot_run("no cell named spare_*", reach)
if not cells:
    cannot_run("no standard cell besides the spares", reach)

# check what each group holds and find its centre
centres = {}
broken = []
for group, members in sorted(groups.items()):
    flops = [name for name, master, box in members if SCAN_FLOP.match(master)]
    gates = [name for name, master, box in members if not SCAN_FLOP.match(master) and not TIE.match(master)]
    if not flops or len(gates) < 2:
        broken.append(f"group {group} holds {len(flops)} scan flops and {len(gates)} gates")
        continue
    x0 = min(box.xMin() for name, master, box in members)
    y0 = min(box.yMin() for name, master, box in members)
    x1 = max(box.xMax() for name, master, box in members)
    y1 = max(box.yMax() for name, master, box in members)
    centres[group] = ((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu)
    print(f"{NAME}: group {group}: {len(gates)} gates, {len(flops)} flops, centre "
          f"({centres[group][0]:.1f}, {centres[group][1]:.1f}), spread {(x1 - x0) / dbu:.1f} x {(y1 - y0) / dbu:.1f} um")
for line in broken:
    print(f"{NAME}: miss: {line}")
if not centres:
    cannot_run("no complete spare group", reach)

# find each cell's nearest group
points = list(centres.items())
worst = 0.0
worst_cell = None
misses = []
for name, (x, y) in cells:
    nearest = math.inf
    nearest_group = None
    for group, (gx, gy) in points:
        distance = math.hypot(x - gx, y - gy)
        if distance < nearest:
            nearest = distance
            nearest_group = group
    if nearest > worst:
        worst = nearest
        worst_cell = (name, x, y, nearest_group)
    if nearest > reach:
        misses.append((nearest, name, x, y, nearest_group))

name, x, y, group = worst_cell
print(f"{NAME}: farthest cell {name} at ({x:.1f}, {y:.1f}) is {worst:.1f} um from group {group}")
misses.sort(reverse=True)
for distance, name, x, y, group in misses[:20]:
    print(f"{NAME}: miss: {name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um from group {group}")
print(f"{NAME}: {len(misses)} cells beyond {reach:g} um")
result(not misses and not broken, f"{worst:.1f}", f"{reach:g}")
